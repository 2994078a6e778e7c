module blend_lane (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    input  wire valid,
    input  wire [9:0] current,
    input  wire [9:0] above,
    input  wire [6:0] above_mask,
    input  wire [9:0] left,
    input  wire [6:0] left_mask,
    output reg  out_valid,
    output reg  [9:0] out_sample
);

    reg above_product_valid;
    reg above_valid;
    reg left_product_valid;

    always @(posedge clk) begin
        if (reset) begin
            above_product_valid <= 1'b0;
            above_valid <= 1'b0;
            left_product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            above_product_valid <= valid;
            above_valid <= above_product_valid;
            left_product_valid <= above_valid;
            out_valid <= left_product_valid;
        end
    end

    // stage 13: above products, left inputs held
    wire [15:0] above_sum;
    wire [15:0] above_carry;
    wire above_product_clk;
    // The carry rows' three low bits are always zero, so the sum rows' three low bits reach only
    // bits 2:0 of the total, which the rounding drops. Neither row registers them.
    reg [15:3] above_product_sum;
    reg [15:3] above_product_carry;
    reg [9:0] left_held;
    reg [6:0] left_mask_held;

    blend_product u_above_product (
        .current(current),
        .neighbor(above),
        .mask(above_mask),
        .sum(above_sum),
        .carry(above_carry)
    );

    clock_gate u_above_product_gate (
        .clk(clk),
        .enable(valid),
        .test_enable(test_mode),
        .gated_clk(above_product_clk)
    );

    always @(posedge above_product_clk) begin
        above_product_sum <= above_sum[15:3];
        above_product_carry <= above_carry[15:3];
        left_held <= left;
        left_mask_held <= left_mask;
    end

    // stage 14: above add and round
    wire [15:0] above_total;
    wire above_clk;
    reg [9:0] above_blended;
    reg [9:0] left_aligned;
    reg [6:0] left_mask_aligned;

    prefix_adder #(
        .WIDTH(16)
    ) u_above_adder (
        .a({above_product_sum, 3'd0}),
        .b({above_product_carry, 3'd0}),
        .sum(above_total)
    );

    clock_gate u_above_gate (
        .clk(clk),
        .enable(above_product_valid),
        .test_enable(test_mode),
        .gated_clk(above_clk)
    );

    always @(posedge above_clk) begin
        above_blended <= above_total[15:6];
        left_aligned <= left_held;
        left_mask_aligned <= left_mask_held;
    end

    // stage 15: left products
    wire [15:0] left_sum;
    wire [15:0] left_carry;
    wire left_product_clk;
    reg [15:3] left_product_sum;
    reg [15:3] left_product_carry;

    blend_product u_left_product (
        .current(above_blended),
        .neighbor(left_aligned),
        .mask(left_mask_aligned),
        .sum(left_sum),
        .carry(left_carry)
    );

    clock_gate u_left_product_gate (
        .clk(clk),
        .enable(above_valid),
        .test_enable(test_mode),
        .gated_clk(left_product_clk)
    );

    always @(posedge left_product_clk) begin
        left_product_sum <= left_sum[15:3];
        left_product_carry <= left_carry[15:3];
    end

    // stage 16: left add and round
    wire [15:0] left_total;
    wire out_clk;

    prefix_adder #(
        .WIDTH(16)
    ) u_left_adder (
        .a({left_product_sum, 3'd0}),
        .b({left_product_carry, 3'd0}),
        .sum(left_total)
    );

    clock_gate u_out_gate (
        .clk(clk),
        .enable(left_product_valid),
        .test_enable(test_mode),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_sample <= left_total[15:6];
    end

endmodule
