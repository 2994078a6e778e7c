module filter_lane (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    input  wire window_valid,
    input  wire [79:0] window,
    input  wire [71:0] h_coeff,
    input  wire h_vp9,
    input  wire h_depth,
    input  wire [71:0] v_coeff,
    input  wire v_vp9,
    input  wire v_depth,
    input  wire v_compound,
    output reg  result_valid,
    output reg  [16:0] result
);

    // sums are exact at these widths for every table phase: at most
    // 240 * 1023 horizontally and 240 * 32768 vertically
    localparam H_WIDTH = 19;
    localparam V_WIDTH = 24;

    // bits of the six carry-save rows of stages 4 and 8 that can be nonzero, set by the weights of
    // the product rows that reach each one, so the others are always 0 and are not registered
    localparam [6*5-1:0] ROW_LOW = {5'd6, 5'd2, 5'd3, 5'd0, 5'd1, 5'd0};
    localparam [6*5-1:0] ROW_TOP_ZEROS = {5'd0, 5'd0, 5'd0, 5'd1, 5'd4, 5'd4};

    genvar r;

    reg horizontal_valid;
    reg reduced_valid;
    reg rounded_valid;
    reg written_valid;
    reg vertical_valid;
    reg vertical_reduced_valid;

    always @(posedge clk) begin
        if (reset) begin
            horizontal_valid <= 1'b0;
            reduced_valid <= 1'b0;
            rounded_valid <= 1'b0;
            written_valid <= 1'b0;
            vertical_valid <= 1'b0;
            vertical_reduced_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            horizontal_valid <= window_valid;
            reduced_valid <= horizontal_valid;
            rounded_valid <= reduced_valid;
            written_valid <= rounded_valid;
            vertical_valid <= written_valid;
            vertical_reduced_valid <= vertical_valid;
            result_valid <= vertical_reduced_valid;
        end
    end

    // stage 4: horizontal products, four adder levels
    wire [27*H_WIDTH-1:0] h_products;
    wire [H_WIDTH-1:0] h_offset;
    wire [18*H_WIDTH-1:0] h_level1;
    wire [12*H_WIDTH-1:0] h_level2;
    wire [8*H_WIDTH-1:0] h_level3;
    wire [6*H_WIDTH-1:0] h_level4;
    wire h_products_clk;
    wire [6*H_WIDTH-1:0] h_partial;

    filter_products #(
        .SAMPLE_WIDTH(10),
        .SAMPLE_SIGNED(0),
        .WIDTH(H_WIDTH)
    ) u_h_products (
        .samples(window),
        .coeff(h_coeff),
        .rows(h_products),
        .offset(h_offset)
    );

    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(27)) u_h_level1 (.rows_in(h_products), .rows_out(h_level1));
    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(18)) u_h_level2 (.rows_in(h_level1), .rows_out(h_level2));
    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(12)) u_h_level3 (.rows_in(h_level2), .rows_out(h_level3));
    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(8)) u_h_level4 (.rows_in(h_level3), .rows_out(h_level4));

    clock_gate u_h_products_gate (
        .clk(clk),
        .enable(window_valid),
        .test_enable(test_mode),
        .gated_clk(h_products_clk)
    );

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_h_partial
            localparam LOW = ROW_LOW[r*5 +: 5];
            localparam HIGH = H_WIDTH - 1 - ROW_TOP_ZEROS[r*5 +: 5];
            reg [HIGH:LOW] row;

            always @(posedge h_products_clk) begin
                row <= h_level4[r*H_WIDTH+HIGH:r*H_WIDTH+LOW];
            end

            assign h_partial[r*H_WIDTH +: H_WIDTH] = {{(H_WIDTH-HIGH+LOW-1){1'b0}}, row} << LOW;
        end
    endgenerate

    // stage 5: three adder levels
    wire [4*H_WIDTH-1:0] h_level5;
    wire [3*H_WIDTH-1:0] h_level6;
    wire [2*H_WIDTH-1:0] h_level7;
    wire h_reduced_clk;
    reg [H_WIDTH-1:2] h_reduced_sum;
    reg [H_WIDTH-1:3] h_reduced_carry;

    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(6)) u_h_level5 (.rows_in(h_partial), .rows_out(h_level5));
    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(4)) u_h_level6 (.rows_in(h_level5), .rows_out(h_level6));
    carry_save_level #(.WIDTH(H_WIDTH), .ROWS(3)) u_h_level7 (.rows_in(h_level6), .rows_out(h_level7));

    clock_gate u_h_reduced_gate (
        .clk(clk),
        .enable(horizontal_valid),
        .test_enable(test_mode),
        .gated_clk(h_reduced_clk)
    );

    // The three low bits of the carry row are always 0, and so are the two low bits of h_round.
    // The sum row's two low bits then reach only bits 1:0 of h_sum, which every rounding drops, and
    // are not registered.
    always @(posedge h_reduced_clk) begin
        h_reduced_sum <= h_level7[H_WIDTH-1:2];
        h_reduced_carry <= h_level7[2*H_WIDTH-1:H_WIDTH+3];
    end

    // stage 6: rounding and sign constants, final add, first rounding
    wire [H_WIDTH-1:0] h_round;
    wire [H_WIDTH-1:0] h_round_sum;
    wire [H_WIDTH-1:0] h_round_carry;
    wire [H_WIDTH-1:0] h_sum;
    wire [11:0] h_vp9_shifted;
    wire h_vp9_over;
    wire [15:0] h_vp9_result;
    wire [15:0] h_result;
    wire h_rounded_clk;
    reg [15:0] h_rounded;

    assign h_round = (h_vp9 ? 19'd64 : 19'd4) + h_offset;

    carry_save_adder #(
        .WIDTH(H_WIDTH)
    ) u_h_round (
        .a({h_reduced_sum, 2'd0}),
        .b({h_reduced_carry, 3'd0}),
        .c(h_round),
        .sum(h_round_sum),
        .carry(h_round_carry)
    );

    prefix_adder #(
        .WIDTH(H_WIDTH)
    ) u_h_adder (
        .a(h_round_sum),
        .b(h_round_carry),
        .sum(h_sum)
    );

    assign h_vp9_shifted = h_sum[18:7];
    assign h_vp9_over = h_depth ? (h_vp9_shifted[10] != 1'b0) : (h_vp9_shifted[10:8] != 3'd0);
    assign h_vp9_result = h_vp9_shifted[11] ? 16'd0 : (h_vp9_over ? (h_depth ? 16'd1023 : 16'd255) : {4'd0, h_vp9_shifted});
    assign h_result = h_vp9 ? h_vp9_result : h_sum[18:3];

    clock_gate u_h_rounded_gate (
        .clk(clk),
        .enable(reduced_valid),
        .test_enable(test_mode),
        .gated_clk(h_rounded_clk)
    );

    always @(posedge h_rounded_clk) begin
        h_rounded <= h_result;
    end

    // stage 7: delay line, newest row in written_row
    wire delay_clk;
    reg [15:0] written_row;
    reg [7*16-1:0] delay_rows;

    clock_gate u_delay_gate (
        .clk(clk),
        .enable(rounded_valid),
        .test_enable(test_mode),
        .gated_clk(delay_clk)
    );

    always @(posedge delay_clk) begin
        written_row <= h_rounded;
        delay_rows <= {delay_rows[6*16-1:0], written_row};
    end

    // stage 8: vertical products over the eight rows, oldest row on tap 0
    wire [8*16-1:0] v_samples;
    wire [27*V_WIDTH-1:0] v_products;
    wire [V_WIDTH-1:0] v_offset;
    wire [18*V_WIDTH-1:0] v_level1;
    wire [12*V_WIDTH-1:0] v_level2;
    wire [8*V_WIDTH-1:0] v_level3;
    wire [6*V_WIDTH-1:0] v_level4;
    wire v_products_clk;
    wire [6*V_WIDTH-1:0] v_partial;

    generate
        for (r = 0; r < 7; r = r + 1) begin : delay_tap
            assign v_samples[r*16 +: 16] = delay_rows[(6-r)*16 +: 16];
        end
    endgenerate
    assign v_samples[7*16 +: 16] = written_row;

    filter_products #(
        .SAMPLE_WIDTH(16),
        .SAMPLE_SIGNED(1),
        .WIDTH(V_WIDTH)
    ) u_v_products (
        .samples(v_samples),
        .coeff(v_coeff),
        .rows(v_products),
        .offset(v_offset)
    );

    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(27)) u_v_level1 (.rows_in(v_products), .rows_out(v_level1));
    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(18)) u_v_level2 (.rows_in(v_level1), .rows_out(v_level2));
    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(12)) u_v_level3 (.rows_in(v_level2), .rows_out(v_level3));
    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(8)) u_v_level4 (.rows_in(v_level3), .rows_out(v_level4));

    clock_gate u_v_products_gate (
        .clk(clk),
        .enable(written_valid),
        .test_enable(test_mode),
        .gated_clk(v_products_clk)
    );

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_v_partial
            localparam LOW = ROW_LOW[r*5 +: 5];
            localparam HIGH = V_WIDTH - 1 - ROW_TOP_ZEROS[r*5 +: 5];
            reg [HIGH:LOW] row;

            always @(posedge v_products_clk) begin
                row <= v_level4[r*V_WIDTH+HIGH:r*V_WIDTH+LOW];
            end

            assign v_partial[r*V_WIDTH +: V_WIDTH] = {{(V_WIDTH-HIGH+LOW-1){1'b0}}, row} << LOW;
        end
    endgenerate

    // stage 9: three adder levels
    wire [4*V_WIDTH-1:0] v_level5;
    wire [3*V_WIDTH-1:0] v_level6;
    wire [2*V_WIDTH-1:0] v_level7;
    wire v_reduced_clk;
    reg [V_WIDTH-1:3] v_reduced_sum;
    reg [V_WIDTH-1:3] v_reduced_carry;

    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(6)) u_v_level5 (.rows_in(v_partial), .rows_out(v_level5));
    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(4)) u_v_level6 (.rows_in(v_level5), .rows_out(v_level6));
    carry_save_level #(.WIDTH(V_WIDTH), .ROWS(3)) u_v_level7 (.rows_in(v_level6), .rows_out(v_level7));

    clock_gate u_v_reduced_gate (
        .clk(clk),
        .enable(vertical_valid),
        .test_enable(test_mode),
        .gated_clk(v_reduced_clk)
    );

    // The three low bits of the carry row and of v_round are always 0, so the sum row's three low
    // bits reach only bits 2:0 of v_sum, which every rounding drops, and are not registered.
    always @(posedge v_reduced_clk) begin
        v_reduced_sum <= v_level7[V_WIDTH-1:3];
        v_reduced_carry <= v_level7[2*V_WIDTH-1:V_WIDTH+3];
    end

    // stage 10: rounding and sign constants, final add, second rounding
    wire v_single;
    wire [V_WIDTH-1:0] v_round;
    wire [V_WIDTH-1:0] v_round_sum;
    wire [V_WIDTH-1:0] v_round_carry;
    wire [V_WIDTH-1:0] v_sum;
    wire [16:0] v_shifted;
    wire v_over;
    wire [15:0] v_clipped;
    wire [16:0] v_result;
    wire v_result_clk;

    assign v_single = !v_vp9 && !v_compound;
    assign v_round = (v_single ? 24'd1024 : 24'd64) + v_offset;

    carry_save_adder #(
        .WIDTH(V_WIDTH)
    ) u_v_round (
        .a({v_reduced_sum, 3'd0}),
        .b({v_reduced_carry, 3'd0}),
        .c(v_round),
        .sum(v_round_sum),
        .carry(v_round_carry)
    );

    prefix_adder #(
        .WIDTH(V_WIDTH)
    ) u_v_adder (
        .a(v_round_sum),
        .b(v_round_carry),
        .sum(v_sum)
    );

    assign v_shifted = v_single ? {{4{v_sum[23]}}, v_sum[23:11]} : v_sum[23:7];
    assign v_over = v_depth ? (v_shifted[15:10] != 6'd0) : (v_shifted[15:8] != 8'd0);
    assign v_clipped = v_shifted[16] ? 16'd0 : (v_over ? (v_depth ? 16'd1023 : 16'd255) : v_shifted[15:0]);

    // an AV1 compound row at 10 bits spans -20588 to 36956, so it keeps all 17 bits
    assign v_result = (v_compound && !v_vp9) ? v_shifted : {1'b0, v_clipped};

    clock_gate u_v_result_gate (
        .clk(clk),
        .enable(vertical_reduced_valid),
        .test_enable(test_mode),
        .gated_clk(v_result_clk)
    );

    always @(posedge v_result_clk) begin
        result <= v_result;
    end

endmodule
