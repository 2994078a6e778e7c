module ref_shuffle #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    input  wire word_valid,
    input  wire [319:0] word_data,
    input  wire [3:0] word_offset,
    output reg  window_valid,
    output reg  [LANES*80-1:0] window_data
);

    // samples kept after the coarse step: the window plus the fine offset
    localparam SPAN = LANES + 14;
    // a window at offset 15 ends at sample LANES + 21, and the samples above it are not registered
    localparam REACH = SPAN + 8;

    reg input_valid;
    reg coarse_valid;

    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            coarse_valid <= 1'b0;
            window_valid <= 1'b0;
        end else begin
            input_valid <= word_valid;
            coarse_valid <= input_valid;
            window_valid <= coarse_valid;
        end
    end

    // stage 1: input register
    // not clock-gated, because ref_rsp_valid arrives too late for the early clock of an ICG,
    // so the register loads every cycle and input_valid alone marks a word
    reg [REACH*10-1:0] input_word;
    reg [3:0] input_offset;

    always @(posedge clk) begin
        input_word <= word_data[REACH*10-1:0];
        input_offset <= word_offset;
    end

    // stage 2: coarse rotation by eight samples
    wire coarse_clk;
    reg [SPAN*10-1:0] coarse_samples;
    reg [2:0] fine_offset;

    clock_gate u_coarse_gate (
        .clk(clk),
        .enable(input_valid),
        .test_enable(test_mode),
        .gated_clk(coarse_clk)
    );

    always @(posedge coarse_clk) begin
        if (input_offset[3]) begin
            coarse_samples <= input_word[80 +: SPAN*10];
        end else begin
            coarse_samples <= input_word[0 +: SPAN*10];
        end
        fine_offset <= input_offset[2:0];
    end

    // stage 3: fine rotation and spread into each lane's eight taps
    wire [SPAN*10-1:0] fine_samples;
    wire [LANES*80-1:0] window_next;
    wire window_clk;

    assign fine_samples = coarse_samples >> (fine_offset * 10);

    genvar lane;
    genvar tap;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : spread
            for (tap = 0; tap < 8; tap = tap + 1) begin : window_tap
                assign window_next[(lane*8+tap)*10 +: 10] = fine_samples[(lane+tap)*10 +: 10];
            end
        end
    endgenerate

    clock_gate u_window_gate (
        .clk(clk),
        .enable(coarse_valid),
        .test_enable(test_mode),
        .gated_clk(window_clk)
    );

    always @(posedge window_clk) begin
        window_data <= window_next;
    end

endmodule
