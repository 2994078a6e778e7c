module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_n
);

    reg stage1_n;
    reg stage2_n;

    // asynchronous assertion, two-flop release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // scan shift and capture see the reset pin directly
    assign reset_n = test_mode ? rst_n : stage2_n;

endmodule
