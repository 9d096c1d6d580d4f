// -----------------------------------------------------------------------------
// mbist_tb.sv    Memory BIST controller, engines and planted SRAM faults
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

    localparam int N0 = 0;
    localparam int N1 = 1;
    localparam int C0 = 2;
    localparam int C1 = 3;

    localparam int TIMEOUT = 20000;

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------

    logic clk   = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #3.571 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // -------------------------------------------------------------------------
    // Controller
    // -------------------------------------------------------------------------

    logic       start = 1'b0;
    logic       busy;
    logic       done;
    logic       fail;
    logic [7:0] fails;
    logic [3:0] trx_start;
    logic [3:0] trx_done;
    logic [3:0] trx_fail;
    logic [1:0] ne_start;
    logic [1:0] ne_done;
    logic [1:0] ne_fail;
    logic       jb_hold;
    logic       jb_clear;
    logic [3:0] jb_clear_active;
    logic       jb_ready;
    logic       bist_en;
    logic       bist_a_men;
    logic       bist_a_ren;
    logic       bist_a_wen;
    logic       bist_b_men;
    logic       bist_b_ren;
    logic       bist_b_wen;
    logic [7:0] bist_addr;
    logic       bist_pattern;
    logic [3:0] jb_mismatch;

    mbist_ctrl u_mbist (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .busy            (busy),
        .done            (done),
        .fail            (fail),
        .fails           (fails),
        .trx_start       (trx_start),
        .trx_done        (trx_done),
        .trx_fail        (trx_fail),
        .jb_hold         (jb_hold),
        .jb_clear        (jb_clear),
        .jb_clear_active (jb_clear_active),
        .jb_ready        (jb_ready),
        .bist_en         (bist_en),
        .bist_a_men      (bist_a_men),
        .bist_a_ren      (bist_a_ren),
        .bist_a_wen      (bist_a_wen),
        .bist_b_men      (bist_b_men),
        .bist_b_ren      (bist_b_ren),
        .bist_b_wen      (bist_b_wen),
        .bist_addr       (bist_addr),
        .bist_pattern    (bist_pattern),
        .jb_mismatch     (jb_mismatch)
    );

    // Northeast handshakes are registered as in the top
    bist_stage u_bist_ne (
        .clk       (clk),
        .rst_n     (rst_n),
        .start_in  ({trx_start[C0], trx_start[N0]}),
        .start_out (ne_start),
        .done_in   (ne_done),
        .fail_in   (ne_fail),
        .done_out  ({trx_done[C0], trx_done[N0]}),
        .fail_out  ({trx_fail[C0], trx_fail[N0]})
    );

    // -------------------------------------------------------------------------
    // Partitions
    // -------------------------------------------------------------------------

    partition_bist #(.NAME("n0")) u_n0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cycle       (cycle),
        .mbist_start (ne_start[0]),
        .mbist_done  (ne_done[0]),
        .mbist_fail  (ne_fail[0])
    );

    partition_bist #(.NAME("n1")) u_n1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cycle       (cycle),
        .mbist_start (trx_start[N1]),
        .mbist_done  (trx_done[N1]),
        .mbist_fail  (trx_fail[N1])
    );

    partition_bist #(.NAME("c0")) u_c0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cycle       (cycle),
        .mbist_start (ne_start[1]),
        .mbist_done  (ne_done[1]),
        .mbist_fail  (ne_fail[1])
    );

    partition_bist #(.NAME("c1")) u_c1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .cycle       (cycle),
        .mbist_start (trx_start[C1]),
        .mbist_done  (trx_done[C1]),
        .mbist_fail  (trx_fail[C1])
    );

    // -------------------------------------------------------------------------
    // Jitter buffers
    // -------------------------------------------------------------------------

    buffer_bist #(.NAME("jb0")) u_jb0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cycle         (cycle),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .clear_active  (jb_clear_active[0]),
        .bist_en       (bist_en),
        .bist_a_men    (bist_a_men),
        .bist_a_ren    (bist_a_ren),
        .bist_a_wen    (bist_a_wen),
        .bist_b_men    (bist_b_men),
        .bist_b_ren    (bist_b_ren),
        .bist_b_wen    (bist_b_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (jb_mismatch[0])
    );

    buffer_bist #(.NAME("jb1")) u_jb1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cycle         (cycle),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .clear_active  (jb_clear_active[1]),
        .bist_en       (bist_en),
        .bist_a_men    (bist_a_men),
        .bist_a_ren    (bist_a_ren),
        .bist_a_wen    (bist_a_wen),
        .bist_b_men    (bist_b_men),
        .bist_b_ren    (bist_b_ren),
        .bist_b_wen    (bist_b_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (jb_mismatch[1])
    );

    buffer_bist #(.NAME("jb2")) u_jb2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cycle         (cycle),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .clear_active  (jb_clear_active[2]),
        .bist_en       (bist_en),
        .bist_a_men    (bist_a_men),
        .bist_a_ren    (bist_a_ren),
        .bist_a_wen    (bist_a_wen),
        .bist_b_men    (bist_b_men),
        .bist_b_ren    (bist_b_ren),
        .bist_b_wen    (bist_b_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (jb_mismatch[2])
    );

    buffer_bist #(.NAME("jb3")) u_jb3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .cycle         (cycle),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .clear_active  (jb_clear_active[3]),
        .bist_en       (bist_en),
        .bist_a_men    (bist_a_men),
        .bist_a_ren    (bist_a_ren),
        .bist_a_wen    (bist_a_wen),
        .bist_b_men    (bist_b_men),
        .bist_b_ren    (bist_b_ren),
        .bist_b_wen    (bist_b_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (jb_mismatch[3])
    );

    // -------------------------------------------------------------------------
    // Controller monitor
    // -------------------------------------------------------------------------

    int   start_cycle  = -1;
    int   done_cycle   = -1;
    int   operations_a = 0;
    int   operations_b = 0;
    logic done_last    = 1'b0;

    always @(posedge clk) begin
        done_last <= done;

        if (start && !busy && start_cycle < 0) begin
            start_cycle <= cycle;
        end
        if (done && !done_last && start_cycle >= 0) begin
            done_cycle <= cycle;
        end

        if (bist_a_men) begin
            operations_a <= operations_a + 1;
        end
        if (bist_b_men) begin
            operations_b <= operations_b + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    task automatic report();
        $display("RESULT done=%0d busy=%0d fail=%0d fails=0x%02x jb_ready=%0d start=%0d finish=%0d operations_a=%0d operations_b=%0d",
                 done, busy, fail, fails, jb_ready, start_cycle, done_cycle, operations_a, operations_b);
        u_n0.report();
        u_n1.report();
        u_c0.report();
        u_c1.report();
        u_jb0.report();
        u_jb1.report();
        u_jb2.report();
        u_jb3.report();
    endtask

    // The start waits for the reset clear passes to end, as a register write
    // waits for jb_ready, so that the partitions stop without delay.
    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        while (!(jb_ready && !u_n0.clear_active && !u_n1.clear_active && !u_c0.clear_active && !u_c1.clear_active)) begin
            @(posedge clk);
            if (cycle > TIMEOUT) begin
                $display("TIMEOUT waiting for the clear passes after reset");
                $fatal(1, "timeout");
            end
        end
        repeat (4) @(posedge clk);

        // The start pulse is driven from the falling edge, because the
        // controller's clock gate takes start as its enable, and a pulse set
        // at the rising edge races the gated clock in the simulator.
        @(negedge clk);
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;

        while (!done) begin
            @(posedge clk);
            if (cycle > TIMEOUT) begin
                report();
                $display("TIMEOUT waiting for done");
                $fatal(1, "timeout");
            end
        end

        // done is held, and the buffers reopen once their clear ends
        repeat (8) @(posedge clk);
        report();
        $finish;
    end

endmodule
