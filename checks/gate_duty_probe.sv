`timescale 1ns/1ps

package gate_duty_state;
    bit counting;
endpackage

// The kit's model of the gate is built on a primitive that Verilator does not take, so the bench
// gets this latch and AND of the same function.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always_latch
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module gate_duty_reset (
    input wire rst_n,
    input wire axil_rst_n
);

    // counting starts when both port resets are released and runs to the end of the test
    always @(posedge rst_n or posedge axil_rst_n)
        if (rst_n && axil_rst_n)
            gate_duty_state::counting = 1'b1;

endmodule

module gate_duty_probe #(
    parameter string KIND = "gate"
) (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    longint cycles = 0;
    longint open_cycles = 0;

    always @(posedge clk)
        if (gate_duty_state::counting) begin
            cycles = cycles + 1;
            if (enable === 1'b1 || test_enable === 1'b1)
                open_cycles = open_cycles + 1;
        end

    final
        $display("DUTY %s %m %0d %0d", KIND, cycles, open_cycles);

endmodule

bind cotillion_mc gate_duty_reset u_duty_reset (
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n)
);

bind clock_gate gate_duty_probe #("gate") u_duty (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable)
);

bind sram_256x128 gate_duty_probe #("sram") u_duty (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0)
);

bind sram_256x64 gate_duty_probe #("sram") u_duty (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0)
);
