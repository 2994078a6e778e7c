module compound #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    input  wire row_valid,
    input  wire [LANES*17-1:0] rows,
    input  wire store,
    input  wire combine,
    input  wire vp9,
    input  wire distance,
    input  wire [4:0] weight0,
    input  wire depth,
    input  wire [3:0] row_index,
    output reg  out_valid,
    output reg  [LANES*10-1:0] out_samples
);

    localparam WIDTH = 21;

    wire pass_row;
    reg weighted_valid;

    assign pass_row = row_valid & ~store;

    always @(posedge clk) begin
        if (reset) begin
            weighted_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            weighted_valid <= pass_row;
            out_valid <= weighted_valid;
        end
    end

    // one-strip buffer for the first pass
    wire [16*LANES*17-1:0] buffer;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : slot
            wire slot_clk;
            reg [LANES*17-1:0] stored;

            clock_gate u_slot_gate (
                .clk(clk),
                .enable(row_valid && store && row_index == k),
                .test_enable(test_mode),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                stored <= rows;
            end

            assign buffer[k*LANES*17 +: LANES*17] = stored;
        end
    endgenerate

    // second-pass rows arrive in order from row 0 once the strip's first
    // pass is stored, so the buffer is read one row ahead; the read is
    // repeated every cycle so that a write in the cycle of a read is seen
    wire [3:0] read_next;
    reg [3:0] read_index;
    reg [LANES*17-1:0] first_pass;
    reg two_pass;
    wire first_pass_clk;

    assign read_next = (row_valid && combine) ? row_index + 4'd1 : ((row_valid && store) ? 4'd0 : read_index);

    always @(posedge clk) begin
        if (reset) begin
            read_index <= 4'd0;
        end else begin
            read_index <= read_next;
        end
    end

    // The read is held through single-reference jobs, whose rows never use it. two_pass remembers
    // whether the last row was of a compound job, so the read repeats between its rows as before.
    always @(posedge clk) begin
        if (reset) begin
            two_pass <= 1'b0;
        end else if (row_valid) begin
            two_pass <= store | combine;
        end
    end

    clock_gate u_first_pass_gate (
        .clk(clk),
        .enable(row_valid ? (store | combine) : two_pass),
        .test_enable(test_mode),
        .gated_clk(first_pass_clk)
    );

    always @(posedge first_pass_clk) begin
        first_pass <= buffer[read_next*LANES*17 +: LANES*17];
    end

    // weights: AV1 plain is distance with 8/16 each, VP9 is 1 + 1 with a
    // one-bit shift, and a single row is taken twice with that shift;
    // 16 - w is taken as ~w[3:0] + 1 for w below 16
    wire av1_combine;
    wire [4:0] job_first_next;
    wire [3:0] job_second_next;
    wire job_clk;
    reg [4:0] job_first;
    reg [3:0] job_second;
    wire [4:0] weight_first;
    wire [3:0] second_on;

    assign av1_combine = combine & ~vp9;
    assign job_first_next = vp9 ? 5'd1 : (distance ? weight0 : 5'd8);
    assign job_second_next = vp9 ? 4'd0 : ({4{~job_first_next[4]}} & ~job_first_next[3:0]);

    // the job's weights are decoded on its first-pass rows, which come before
    // its second-pass rows, to keep the decode off the stage 11 path
    clock_gate u_job_gate (
        .clk(clk),
        .enable(row_valid & store),
        .test_enable(test_mode),
        .gated_clk(job_clk)
    );

    always @(posedge job_clk) begin
        job_first <= job_first_next;
        job_second <= job_second_next;
    end

    assign weight_first = combine ? job_first : 5'd0;
    assign second_on = combine ? job_second : 4'b0001;

    // stage 11: weighted products reduced to carry-save
    // the carry rows' two low bits are always zero
    wire weighted_clk;
    reg [LANES*WIDTH-1:0] weighted_sum;
    reg [LANES*(WIDTH-2)-1:0] weighted_carry;
    reg weighted_shift8;
    reg weighted_depth;
    wire [LANES*2*WIDTH-1:0] weighted_next;
    wire [LANES*WIDTH-1:0] sum_next;
    wire [LANES*(WIDTH-2)-1:0] carry_next;

    genvar lane;
    genvar b;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_sum
            wire [WIDTH-1:0] p0;
            wire [WIDTH-1:0] p1;
            wire [9*WIDTH-1:0] terms;
            wire [6*WIDTH-1:0] level1;
            wire [4*WIDTH-1:0] level2;
            wire [3*WIDTH-1:0] level3;

            assign p0 = {{(WIDTH-17){first_pass[lane*17+16]}}, first_pass[lane*17 +: 17]};
            assign p1 = {{(WIDTH-17){rows[lane*17+16]}}, rows[lane*17 +: 17]};

            for (b = 0; b < 4; b = b + 1) begin : weight_bit
                assign terms[b*WIDTH +: WIDTH] = weight_first[b] ? (p0 << b) : {WIDTH{1'b0}};
                assign terms[(4+b)*WIDTH +: WIDTH] = second_on[b] ? (p1 << b) : {WIDTH{1'b0}};
            end

            // a weight of 16 and the +1 of the second weight never meet
            assign terms[8*WIDTH +: WIDTH] = weight_first[4] ? (p0 << 4) : p1;

            carry_save_level #(.WIDTH(WIDTH), .ROWS(9)) u_level1 (.rows_in(terms), .rows_out(level1));
            carry_save_level #(.WIDTH(WIDTH), .ROWS(6)) u_level2 (.rows_in(level1), .rows_out(level2));
            carry_save_level #(.WIDTH(WIDTH), .ROWS(4)) u_level3 (.rows_in(level2), .rows_out(level3));
            carry_save_level #(.WIDTH(WIDTH), .ROWS(3)) u_level4 (.rows_in(level3), .rows_out(weighted_next[lane*2*WIDTH +: 2*WIDTH]));

            assign sum_next[lane*WIDTH +: WIDTH] = weighted_next[lane*2*WIDTH +: WIDTH];
            assign carry_next[lane*(WIDTH-2) +: WIDTH-2] = weighted_next[lane*2*WIDTH+WIDTH+2 +: WIDTH-2];
        end
    endgenerate

    clock_gate u_weighted_gate (
        .clk(clk),
        .enable(pass_row),
        .test_enable(test_mode),
        .gated_clk(weighted_clk)
    );

    always @(posedge weighted_clk) begin
        weighted_sum <= sum_next;
        weighted_carry <= carry_next;
        weighted_shift8 <= av1_combine;
        weighted_depth <= depth;
    end

    // stage 12: rounding constant, final add, shift and clip
    wire out_clk;
    wire [WIDTH-1:0] round;
    wire [LANES*10-1:0] out_next;

    assign round = weighted_shift8 ? 21'd128 : 21'd1;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_out
            wire [WIDTH-1:0] round_sum;
            wire [WIDTH-1:0] round_carry;
            wire [WIDTH-1:0] total;
            wire [WIDTH-2:0] shifted;
            wire over;

            carry_save_adder #(
                .WIDTH(WIDTH)
            ) u_round (
                .a(weighted_sum[lane*WIDTH +: WIDTH]),
                .b({weighted_carry[lane*(WIDTH-2) +: WIDTH-2], 2'd0}),
                .c(round),
                .sum(round_sum),
                .carry(round_carry)
            );

            prefix_adder #(
                .WIDTH(WIDTH)
            ) u_adder (
                .a(round_sum),
                .b(round_carry),
                .sum(total)
            );

            assign shifted = weighted_shift8 ? {{7{total[WIDTH-1]}}, total[WIDTH-1:8]} : total[WIDTH-1:1];
            assign over = weighted_depth ? (shifted[WIDTH-3:10] != 0) : (shifted[WIDTH-3:8] != 0);
            assign out_next[lane*10 +: 10] = shifted[WIDTH-2] ? 10'd0 : (over ? (weighted_depth ? 10'd1023 : 10'd255) : shifted[9:0]);
        end
    endgenerate

    clock_gate u_out_gate (
        .clk(clk),
        .enable(weighted_valid),
        .test_enable(test_mode),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk) begin
        out_samples <= out_next;
    end

endmodule
