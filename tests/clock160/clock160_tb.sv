// -----------------------------------------------------------------------------
// clock160_tb.sv    Top-level bench runs on the 160 MHz clock plan
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock160_tb;

    import itacare_tb_pkg::*;

    localparam real         CORE_MHZ         = 160.0;
    localparam real         SYMBOL_MHZ       = 1.426;
    localparam logic [11:0] TOP_LOOP_TIMING  = 12'h007;
    localparam logic [31:0] TIMING_RESET     = 32'h00C8_0062;

    // The bench runs as written, on a 6.25 ns core clock. Only its symbol
    // timing is replaced, and LOOP_TIMING is written before traffic starts.
    itacare_tb u_bench ();

    real         offset_ppm;
    real         symbol_cycles;
    real         position;
    longint      placed;
    logic [31:0] timing_word;
    int          write_timing;

    // -------------------------------------------------------------------------
    // Symbol timing
    // -------------------------------------------------------------------------

    // The bench counts strobe intervals down in fixed mode. Each interval is
    // chosen one symbol ahead, so that the strobes keep the fractional
    // period of the far end, offset by offset_ppm.
    initial begin
        offset_ppm = 0.0;
        void'($value$plusargs("ppm=%f", offset_ppm));
        symbol_cycles = CORE_MHZ / (SYMBOL_MHZ * (1.0 + offset_ppm * 1.0e-6));
        position      = 96.0;
        placed        = 96;
        #0.1;
        u_bench.tick_fixed    = 1;
        u_bench.tick_interval = next_interval();
        $display("clock plan: core %0.1f MHz, symbol period %0.4f cycles (%0.1f ppm)", CORE_MHZ, symbol_cycles,
                 offset_ppm);
    end

    function automatic int next_interval();
        longint boundary;
        int     interval;
        position += symbol_cycles;
        boundary  = longint'($floor(position));
        interval  = int'(boundary - placed);
        placed    = boundary;
        return interval;
    endfunction

    always @(posedge u_bench.clk_core)
        if (u_bench.symbol_tick)
            u_bench.tick_interval = next_interval();

    // -------------------------------------------------------------------------
    // Strobe intervals seen at the port
    // -------------------------------------------------------------------------

    longint last_strobe;
    longint first_strobe;
    longint strobes;
    int     shortest;
    int     longest;

    initial begin
        last_strobe  = -1;
        first_strobe = -1;
        strobes      = 0;
        shortest     = 1000;
        longest      = 0;
    end

    // Gaps of more than 1.5 symbols are strobes that the bench withheld
    always @(posedge u_bench.clk_core)
        if (u_bench.afe_rx_valid[PART_N0] && u_bench.rst_core_n) begin
            if (last_strobe >= 0) begin
                int interval;
                interval = int'(u_bench.cycle - last_strobe);
                if (real'(interval) < 1.5 * symbol_cycles) begin
                    if (interval < shortest)
                        shortest = interval;
                    if (interval > longest)
                        longest = interval;
                end
            end
            if (first_strobe < 0)
                first_strobe = u_bench.cycle;
            last_strobe = u_bench.cycle;
            strobes++;
        end

    final begin
        if (strobes > 1)
            $display("STROBES %0d, intervals %0d to %0d, mean %0.4f cycles", strobes, shortest, longest,
                     real'(last_strobe - first_strobe) / real'(strobes - 1));
    end

    // -------------------------------------------------------------------------
    // LOOP_TIMING
    // -------------------------------------------------------------------------

    initial begin
        logic [31:0] word;
        timing_word  = 32'h00E4_0070;
        write_timing = 1;
        void'($value$plusargs("loop_timing=%h", timing_word));
        if ($test$plusargs("no_loop_timing"))
            write_timing = 0;
        wait (u_bench.monitors_on != 0);
        u_bench.top_read(TOP_LOOP_TIMING, word);
        u_bench.check(word == TIMING_RESET, $sformatf("LOOP_TIMING reads %h after reset", word));
        if (write_timing != 0) begin
            u_bench.top_write(TOP_LOOP_TIMING, timing_word);
            u_bench.top_read(TOP_LOOP_TIMING, word);
            u_bench.check(word == timing_word, $sformatf("LOOP_TIMING reads %h after a write of %h", word,
                                                          timing_word));
        end
        $display("LOOP_TIMING %h", word);
    end

endmodule
