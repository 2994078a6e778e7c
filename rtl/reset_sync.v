module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_n
);

    reg stage1_n;
    reg stage2_n;

    // assertion is synchronized too, so that the port gates close at a clock edge
    always @(posedge clk) begin
        stage1_n <= rst_n;
        stage2_n <= stage1_n;
    end

    // scan shift and capture see the reset pin directly
    assign reset_n = test_mode ? rst_n : stage2_n;

endmodule
