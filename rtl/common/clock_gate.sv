// -----------------------------------------------------------------------------
// clock_gate.sv    Latch-based clock gate with scan enable
// -----------------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // The gate is held open during reset, so that registers behind it take
    // their reset values in simulators that act on clock edges only.
    logic gate_enable;

    assign gate_enable = enable | ~rst_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate_enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
