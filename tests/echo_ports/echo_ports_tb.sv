// -----------------------------------------------------------------------------
// echo_ports_tb.sv    Echo canceller memory ports and pass results
// -----------------------------------------------------------------------------

module echo_ports_tb;

    localparam int TAPS    = 90;
    localparam int SYMBOLS = 140;
    localparam int WORDS   = 256;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sym_start = 1'b0;
    logic        adapt = 1'b0;
    logic [4:0]  mu = 5'd0;
    logic [15:0] err_prev = 16'd0;
    logic [15:0] tx_v = 16'd0;
    logic        tx_v_valid = 1'b0;
    logic        clear_active = 1'b0;
    logic [7:0]  clear_addr = 8'd0;
    logic        host_slot = 1'b0;
    logic        coef_req = 1'b0;
    logic        coef_we = 1'b0;
    logic [7:0]  coef_addr = 8'd0;
    logic [31:0] coef_wdata = 32'd0;

    logic [15:0] echo_replica;
    logic [15:0] hist_data;
    logic        hist_valid;
    logic        busy;
    logic        coef_ack;
    logic [31:0] coef_rdata;
    logic [31:0] coef_a_dout;
    logic [31:0] coef_b_dout;
    logic [15:0] hist_a_dout;
    logic [15:0] hist_b_dout;

    echo_canceller dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .sym_start    (sym_start),
        .adapt        (adapt),
        .mu           (mu),
        .err_prev     (err_prev),
        .tx_v         (tx_v),
        .tx_v_valid   (tx_v_valid),
        .echo_replica (echo_replica),
        .hist_data    (hist_data),
        .hist_valid   (hist_valid),
        .busy         (busy),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .host_slot    (host_slot),
        .coef_req     (coef_req),
        .coef_we      (coef_we),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_ack     (coef_ack),
        .coef_rdata   (coef_rdata),
        .bist_en      (1'b0),
        .bist_a_men   (1'b0),
        .bist_a_ren   (1'b0),
        .bist_a_wen   (1'b0),
        .bist_a_addr  (8'd0),
        .bist_a_din   (32'd0),
        .bist_b_men   (1'b0),
        .bist_b_ren   (1'b0),
        .bist_b_wen   (1'b0),
        .bist_b_addr  (8'd0),
        .bist_b_din   (32'd0),
        .coef_a_dout  (coef_a_dout),
        .coef_b_dout  (coef_b_dout),
        .hist_a_dout  (hist_a_dout),
        .hist_b_dout  (hist_b_dout)
    );

    always #5 clk = ~clk;

    // -------------------------------------------------------------------------
    // Reference state
    // -------------------------------------------------------------------------

    logic signed [15:0] sent [$];
    logic        [31:0] taps [TAPS];
    logic        [31:0] taps_read [TAPS];
    logic               pass_adapt;
    logic        [4:0]  pass_mu;
    logic signed [15:0] pass_error;
    int                 errors = 0;
    int                 checks = 0;

    // t[n-k] in the pass that follows symbol n's history write
    function automatic logic signed [15:0] history(int k);
        int index = sent.size() - 1 - k;
        return index >= 0 ? sent[index] : 16'sd0;
    endfunction

    function automatic logic [15:0] expected_replica();
        logic signed [39:0] sum = 40'sd0;
        logic signed [31:0] product;
        logic signed [25:0] scaled;
        for (int k = 0; k < TAPS; k++) begin
            product = 32'($signed(taps_read[k][31:16])) * 32'(history(k));
            sum += 40'(product);
        end
        scaled = sum[39:14];
        if (scaled > 26'sd32767) return 16'h7FFF;
        if (scaled < -26'sd32768) return 16'h8000;
        return scaled[15:0];
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors <= 10) $display("MISMATCH %s", text);
    endtask

    // -------------------------------------------------------------------------
    // Checks of one cycle of a pass
    // -------------------------------------------------------------------------

    int hist_a_reads;
    int coef_a_reads;
    int coef_writes;

    task automatic check_cycle(int cycle, int symbol);
        bit stream_cycle;
        bit writeback_cycle;
        logic [31:0] updated;
        logic signed [31:0] product;
        int tap;

        stream_cycle    = cycle >= 1 && cycle <= 89;
        writeback_cycle = pass_adapt && cycle >= 5 && cycle <= 94;

        // History SRAM
        if (dut.u_hist_ram.a_men !== stream_cycle) begin
            fail($sformatf("symbol %0d cycle %0d: history port A enable %b", symbol, cycle,
                           dut.u_hist_ram.a_men));
        end
        if (dut.u_hist_ram.a_men === 1'b1) hist_a_reads++;
        if (dut.u_hist_ram.b_men === 1'b1 && dut.u_hist_ram.b_ren !== 1'b0) begin
            fail($sformatf("symbol %0d cycle %0d: history port B read", symbol, cycle));
        end
        if (dut.u_hist_ram.b_men !== (cycle == 94)) begin
            fail($sformatf("symbol %0d cycle %0d: history port B enable %b", symbol, cycle,
                           dut.u_hist_ram.b_men));
        end

        // Coefficient SRAM
        if (dut.u_coef_ram.a_men !== (cycle >= 1 && cycle < TAPS)) begin
            fail($sformatf("symbol %0d cycle %0d: coefficient port A enable %b", symbol, cycle,
                           dut.u_coef_ram.a_men));
        end
        if (dut.u_coef_ram.a_men === 1'b1) coef_a_reads++;
        if (dut.u_coef_ram.b_men !== writeback_cycle) begin
            fail($sformatf("symbol %0d cycle %0d: coefficient port B enable %b", symbol, cycle,
                           dut.u_coef_ram.b_men));
        end

        // Write-back of tap k in cycle k + 5
        if (writeback_cycle && dut.u_coef_ram.b_men === 1'b1) begin
            tap = cycle - 5;
            product = 32'(pass_error) * 32'(history(tap + 2));
            updated = taps[tap] + 32'(product >>> pass_mu);
            checks++;
            if (dut.u_coef_ram.b_wen !== 1'b1 || dut.u_coef_ram.b_addr !== 8'(tap)
                || dut.u_coef_ram.b_din !== updated) begin
                fail($sformatf("symbol %0d tap %0d: write-back %h at %0d, expected %h",
                               symbol, tap, dut.u_coef_ram.b_din, dut.u_coef_ram.b_addr, updated));
            end
            taps[tap] = updated;
            coef_writes++;
        end

        // History stream towards the feedback filter, t[n-k] in cycle k + 2
        if (hist_valid !== (cycle >= 2 && cycle <= 93)) begin
            fail($sformatf("symbol %0d cycle %0d: hist_valid %b", symbol, cycle, hist_valid));
        end
        if (cycle >= 2 && cycle <= 93) begin
            checks++;
            if (hist_data !== history(cycle - 2)) begin
                fail($sformatf("symbol %0d cycle %0d: hist_data %h, expected %h", symbol, cycle,
                               hist_data, history(cycle - 2)));
            end
        end
    endtask

    task automatic check_idle(int symbol);
        if (dut.u_hist_ram.a_men !== 1'b0 || dut.u_hist_ram.b_men !== 1'b0
            || dut.u_coef_ram.a_men !== 1'b0 || dut.u_coef_ram.b_men !== 1'b0) begin
            fail($sformatf("symbol %0d: a memory port is enabled while idle", symbol));
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    initial begin
        int interval;
        int seed;
        logic signed [15:0] next_value;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Clear pass
        for (int address = 0; address < WORDS; address++) begin
            @(negedge clk);
            clear_active = 1'b1;
            clear_addr   = 8'(address);
        end
        @(negedge clk);
        clear_active = 1'b0;
        for (int k = 0; k < TAPS; k++) taps[k] = 32'd0;
        repeat (4) @(negedge clk);

        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            interval   = 96 + ($urandom % 5);
            next_value = 16'($urandom);
            adapt      = ($urandom % 8) != 0;
            mu         = 5'(6 + $urandom % 8);
            err_prev   = 16'($urandom % 4096) - 16'd2048;
            pass_adapt = adapt;
            pass_mu    = mu;
            pass_error = err_prev;
            taps_read  = taps;
            hist_a_reads = 0;
            coef_a_reads = 0;
            coef_writes  = 0;

            for (int cycle = 0; cycle < interval; cycle++) begin
                @(negedge clk);
                sym_start  = cycle == 0;
                tx_v_valid = cycle == 86;
                tx_v       = cycle == 86 ? next_value : 16'($urandom);
                #1;
                if (cycle <= 94) begin
                    check_cycle(cycle, symbol);
                end else begin
                    check_idle(symbol);
                end
                if (cycle == 95) begin
                    checks++;
                    if (echo_replica !== expected_replica()) begin
                        fail($sformatf("symbol %0d: replica %h, expected %h", symbol, echo_replica,
                                       expected_replica()));
                    end
                    sent.push_back(next_value);
                end
            end
            if (hist_a_reads != 89 || coef_a_reads != TAPS - 1
                || coef_writes != (pass_adapt ? TAPS : 0)) begin
                fail($sformatf("symbol %0d: %0d history reads, %0d tap reads, %0d write-backs",
                               symbol, hist_a_reads, coef_a_reads, coef_writes));
            end
        end

        $display("ECHO PORTS %0d symbols, %0d checks, %0d errors", SYMBOLS, checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
