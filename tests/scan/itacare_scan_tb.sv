// -----------------------------------------------------------------------------
// itacare_scan_tb.sv    Scan shift through the top's chains
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module itacare_scan_tb #(
    parameter int WIDTH  = 24,
    parameter int CYCLES = 2048
);

    localparam realtime SCAN_PERIOD = 40.0;

    logic             clk_scan = 1'b0;
    logic [WIDTH-1:0] scan_in  = '0;
    logic [WIDTH-1:0] scan_out;
    logic [WIDTH-1:0] pattern [CYCLES];

    // Test mode and shift enable throughout, with the functional clocks held
    itacare dut (
        .clk_core   (1'b0),
        .clk_host   (1'b0),
        .clk_scan   (clk_scan),
        .rst_core_n (1'b1),
        .rst_host_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Each cycle applies one pattern row and records scan_out just before
    // the next rising edge.
    initial begin
        string stimulus;
        string response;
        int    file;

        if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response))
            $fatal(1, "stimulus and response files are not named");
        $readmemb(stimulus, pattern);
        file = $fopen(response, "w");
        #(SCAN_PERIOD);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            #(SCAN_PERIOD / 4.0);
            clk_scan = 1'b1;
            #(SCAN_PERIOD / 2.0);
            clk_scan = 1'b0;
            #(SCAN_PERIOD / 4.0);
            $fdisplay(file, "%b", scan_out);
        end

        $fclose(file);
        $display("SCAN_FLUSH %0d cycles shifted", CYCLES);
        $finish;
    end

endmodule
