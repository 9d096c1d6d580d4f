// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v    Clock gate model for two-state simulation
// -----------------------------------------------------------------------------

// The Liberty reader leaves out integrated clock gates, so this model stands
// in for the kit's cell: a latch open while CLK is low, then an AND gate.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;
endmodule
