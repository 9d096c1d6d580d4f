// -----------------------------------------------------------------------------
// itacare_tb.sv    Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module itacare_tb;

    import itacare_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam realtime HOST_PERIOD = 40.0;
    localparam realtime HOST_PHASE  = 13.3;

    realtime core_period;
    logic    clk_core;
    logic    clk_host;
    logic    clk_scan;
    logic    rst_core_n;
    logic    rst_host_n;

    initial begin
        core_period = 7.142;
        if ($value$plusargs("period_ns=%f", core_period))
            $display("core clock period %0.3f ns", core_period);
        clk_core   = 1'b0;
        clk_host   = 1'b0;
        clk_scan   = 1'b0;
        rst_core_n = 1'b1;
        rst_host_n = 1'b1;
    end

    initial begin
        #(core_period / 2.0);
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #(HOST_PHASE);
        forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic [13:0] afe_rx_data  [4];
    logic        afe_rx_valid [4];
    logic [11:0] afe_tx_data  [4];
    logic        afe_tx_req   [4];
    logic [11:0] phase_cmd;
    logic        phase_valid;
    logic        host_req;
    logic        host_we;
    logic [15:0] host_addr;
    logic [31:0] host_wdata;
    logic [31:0] host_rdata;
    logic        host_ack;
    logic        test_mode;
    logic [23:0] scan_out;

    initial
        test_mode = 1'b0;

    itacare dut (
        .clk_core         (clk_core),
        .clk_host         (clk_host),
        .clk_scan         (clk_scan),
        .rst_core_n       (rst_core_n),
        .rst_host_n       (rst_host_n),
        .afe_n0_rx_data   (afe_rx_data[PART_N0]),
        .afe_n0_rx_valid  (afe_rx_valid[PART_N0]),
        .afe_n0_tx_data   (afe_tx_data[PART_N0]),
        .afe_n0_tx_req    (afe_tx_req[PART_N0]),
        .afe_n1_rx_data   (afe_rx_data[PART_N1]),
        .afe_n1_rx_valid  (afe_rx_valid[PART_N1]),
        .afe_n1_tx_data   (afe_tx_data[PART_N1]),
        .afe_n1_tx_req    (afe_tx_req[PART_N1]),
        .afe_c0_rx_data   (afe_rx_data[PART_C0]),
        .afe_c0_rx_valid  (afe_rx_valid[PART_C0]),
        .afe_c0_tx_data   (afe_tx_data[PART_C0]),
        .afe_c0_tx_req    (afe_tx_req[PART_C0]),
        .afe_c1_rx_data   (afe_rx_data[PART_C1]),
        .afe_c1_rx_valid  (afe_rx_valid[PART_C1]),
        .afe_c1_tx_data   (afe_tx_data[PART_C1]),
        .afe_c1_tx_req    (afe_tx_req[PART_C1]),
        .phase_cmd        (phase_cmd),
        .phase_valid      (phase_valid),
        .host_req         (host_req),
        .host_we          (host_we),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_rdata       (host_rdata),
        .host_ack         (host_ack),
        .test_mode        (test_mode),
        // Scan shift has its own simulation; driven from here, scan_en
        // slows every run by up to a quarter
        .scan_en          (1'b0),
        .scan_in          (24'd0),
        .scan_out         (scan_out)
    );

    // -------------------------------------------------------------------------
    // AFE models and far-end receivers
    // -------------------------------------------------------------------------

    logic               symbol_tick;
    logic               afe_active     [4];
    logic               on_time        [4];
    logic signed [11:0] on_time_sample [4];
    int                 on_time_symbol [4];

    itacare_tb_afe u_afe_n0 (
        .clk            (clk_core),
        .symbol_tick    (symbol_tick),
        .active         (afe_active[PART_N0]),
        .rx_data        (afe_rx_data[PART_N0]),
        .rx_valid       (afe_rx_valid[PART_N0]),
        .tx_req         (afe_tx_req[PART_N0]),
        .tx_data        (afe_tx_data[PART_N0]),
        .on_time        (on_time[PART_N0]),
        .on_time_sample (on_time_sample[PART_N0]),
        .on_time_symbol (on_time_symbol[PART_N0])
    );

    itacare_tb_afe u_afe_n1 (
        .clk            (clk_core),
        .symbol_tick    (symbol_tick),
        .active         (afe_active[PART_N1]),
        .rx_data        (afe_rx_data[PART_N1]),
        .rx_valid       (afe_rx_valid[PART_N1]),
        .tx_req         (afe_tx_req[PART_N1]),
        .tx_data        (afe_tx_data[PART_N1]),
        .on_time        (on_time[PART_N1]),
        .on_time_sample (on_time_sample[PART_N1]),
        .on_time_symbol (on_time_symbol[PART_N1])
    );

    itacare_tb_afe u_afe_c0 (
        .clk            (clk_core),
        .symbol_tick    (symbol_tick),
        .active         (afe_active[PART_C0]),
        .rx_data        (afe_rx_data[PART_C0]),
        .rx_valid       (afe_rx_valid[PART_C0]),
        .tx_req         (afe_tx_req[PART_C0]),
        .tx_data        (afe_tx_data[PART_C0]),
        .on_time        (on_time[PART_C0]),
        .on_time_sample (on_time_sample[PART_C0]),
        .on_time_symbol (on_time_symbol[PART_C0])
    );

    itacare_tb_afe u_afe_c1 (
        .clk            (clk_core),
        .symbol_tick    (symbol_tick),
        .active         (afe_active[PART_C1]),
        .rx_data        (afe_rx_data[PART_C1]),
        .rx_valid       (afe_rx_valid[PART_C1]),
        .tx_req         (afe_tx_req[PART_C1]),
        .tx_data        (afe_tx_data[PART_C1]),
        .on_time        (on_time[PART_C1]),
        .on_time_sample (on_time_sample[PART_C1]),
        .on_time_symbol (on_time_symbol[PART_C1])
    );

    // Direction d is received from the line of RECEIVE_PART[d] and leaves on
    // the line of TRANSMIT_PART[d], where its receiver listens
    localparam int RECEIVE_PART  [4] = '{PART_N0, PART_C0, PART_N1, PART_C1};
    localparam int TRANSMIT_PART [4] = '{PART_C0, PART_N0, PART_C1, PART_N1};

    itacare_tb_receiver u_receiver_d0 (
        .clk            (clk_core),
        .on_time        (on_time[PART_C0]),
        .on_time_sample (on_time_sample[PART_C0]),
        .on_time_symbol (on_time_symbol[PART_C0])
    );

    itacare_tb_receiver u_receiver_d1 (
        .clk            (clk_core),
        .on_time        (on_time[PART_N0]),
        .on_time_sample (on_time_sample[PART_N0]),
        .on_time_symbol (on_time_symbol[PART_N0])
    );

    itacare_tb_receiver u_receiver_d2 (
        .clk            (clk_core),
        .on_time        (on_time[PART_C1]),
        .on_time_sample (on_time_sample[PART_C1]),
        .on_time_symbol (on_time_symbol[PART_C1])
    );

    itacare_tb_receiver u_receiver_d3 (
        .clk            (clk_core),
        .on_time        (on_time[PART_N1]),
        .on_time_sample (on_time_sample[PART_N1]),
        .on_time_symbol (on_time_symbol[PART_N1])
    );

    itacare_tb_transmit u_transmit_n0 (
        .clk     (clk_core),
        .tx_req  (afe_tx_req[PART_N0]),
        .tx_data (afe_tx_data[PART_N0])
    );

    itacare_tb_transmit u_transmit_n1 (
        .clk     (clk_core),
        .tx_req  (afe_tx_req[PART_N1]),
        .tx_data (afe_tx_data[PART_N1])
    );

    itacare_tb_transmit u_transmit_c0 (
        .clk     (clk_core),
        .tx_req  (afe_tx_req[PART_C0]),
        .tx_data (afe_tx_data[PART_C0])
    );

    itacare_tb_transmit u_transmit_c1 (
        .clk     (clk_core),
        .tx_req  (afe_tx_req[PART_C1]),
        .tx_data (afe_tx_data[PART_C1])
    );

    // -------------------------------------------------------------------------
    // Error count and verdict
    // -------------------------------------------------------------------------

    int    errors;
    int    trace;
    string test_name;

    function automatic void fail(input string message);
        errors++;
        $display("[%0t] ERROR: %s", $time, message);
    endfunction

    function automatic void check(input logic condition, input string message);
        if (!condition)
            fail(message);
    endfunction

    task automatic finish_run();
        check_transmit_errors();
        $display("[%0t] %s: %0d errors", $time, test_name, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    realtime watchdog_limit;

    initial begin
        errors         = 0;
        watchdog_limit = 20.0e6;
        #1;
        while ($realtime < watchdog_limit)
            #(1000.0);
        fail($sformatf("watchdog: %s still running at %0t", test_name, $time));
        finish_run();
    end

    // -------------------------------------------------------------------------
    // Symbol timing
    // -------------------------------------------------------------------------

    // 140 MHz / 1.426 MHz = 98.1767 cycles, kept exact by a fractional count
    localparam int TICK_STEP    = 1426;
    localparam int TICK_MODULUS = 140000;

    longint cycle;
    int     tick_fixed;
    int     tick_interval;
    int     tick_accumulator;
    int     tick_countdown;
    int     tick_early;
    int     tick_recover;

    initial begin
        cycle            = 0;
        tick_fixed       = 0;
        tick_interval    = 96;
        tick_accumulator = 0;
        tick_countdown   = 96;
        tick_early       = 0;
        tick_recover     = 0;
        symbol_tick      = 1'b0;
        for (int p = 0; p < 4; p++)
            afe_active[p] = 1'b0;
    end

    always @(posedge clk_core) begin
        cycle++;
        if (tick_fixed == 0) begin
            tick_accumulator += TICK_STEP;
            if (tick_accumulator >= TICK_MODULUS) begin
                tick_accumulator -= TICK_MODULUS;
                symbol_tick <= 1'b1;
            end else begin
                symbol_tick <= 1'b0;
            end
        end else begin
            tick_countdown--;
            if (tick_countdown <= 0) begin
                symbol_tick <= 1'b1;
                if (tick_early > 0) begin
                    tick_countdown = tick_early;
                    tick_early     = 0;
                    tick_recover   = 1;
                end else if (tick_recover != 0) begin
                    tick_countdown = 110;
                    tick_recover   = 0;
                end else begin
                    tick_countdown = tick_interval;
                end
            end else begin
                symbol_tick <= 1'b0;
            end
        end
    end

    task automatic wait_core(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_symbols(input int count);
        repeat (count) begin
            @(posedge clk_core);
            while (!symbol_tick)
                @(posedge clk_core);
        end
    endtask

    // -------------------------------------------------------------------------
    // Host model
    // -------------------------------------------------------------------------

    localparam int HOST_TIMEOUT = 4000;

    int     host_busy;
    int     host_raise_now;
    longint host_ack_cycle;

    initial begin
        host_req       = 1'b0;
        host_we        = 1'b0;
        host_addr      = '0;
        host_wdata     = '0;
        host_busy      = 0;
        host_raise_now = 0;
        host_ack_cycle = 0;
    end

    // Four-phase access: raise, wait for the acknowledge, lower, wait for it
    // to fall. Inputs change and outputs are read 1 ns after the host clock
    // edge, clear of the edge in RTL and zero-delay netlists alike.
    task automatic host_edge();
        @(posedge clk_host);
        #1.0;
    endtask

    task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] result, output int ok);
        int waited;
        ok     = 0;
        result = '0;
        while (host_busy != 0)
            host_edge();
        host_busy = 1;
        if (host_raise_now == 0)
            host_edge();
        host_raise_now = 0;
        host_we    = write;
        host_addr  = address;
        host_wdata = data;
        host_req   = 1'b1;
        waited = 0;
        do begin
            host_edge();
            waited++;
        end while (!host_ack && waited < HOST_TIMEOUT);
        if (!host_ack) begin
            fail($sformatf("host %s of %h not acknowledged", write ? "write" : "read", address));
            host_req  = 1'b0;
            host_busy = 0;
            return;
        end
        result         = host_rdata;
        host_ack_cycle = cycle;
        host_req       = 1'b0;
        waited = 0;
        do begin
            host_edge();
            waited++;
        end while (host_ack && waited < HOST_TIMEOUT);
        if (host_ack)
            fail($sformatf("host acknowledge of %h stuck high", address));
        ok        = 1;
        host_busy = 0;
    endtask

    task automatic top_write(input logic [11:0] register, input logic [31:0] data);
        logic [31:0] unused;
        int ok;
        host_access(1'b1, {4'h0, register}, data, unused, ok);
    endtask

    task automatic top_read(input logic [11:0] register, output logic [31:0] data);
        int ok;
        host_access(1'b0, {4'h0, register}, 32'h0, data, ok);
    endtask

    function automatic logic [15:0] trx_address(input int part, input logic [9:0] register);
        return {4'(part + 1), 2'b00, register};
    endfunction

    task automatic trx_write(input int part, input logic [9:0] register, input logic [15:0] data);
        logic [31:0] unused;
        int ok;
        host_access(1'b1, trx_address(part, register), {16'h0, data}, unused, ok);
    endtask

    task automatic trx_read(input int part, input logic [9:0] register, output logic [15:0] data);
        logic [31:0] word;
        int ok;
        host_access(1'b0, trx_address(part, register), 32'h0, word, ok);
        if (ok != 0 && word[31:16] != 16'h0)
            fail($sformatf("%s register %h read %h with upper half set", part_name(part), register, word));
        data = word[15:0];
    endtask

    task automatic coef_write(input int part, input int memory, input int word, input logic [31:0] data);
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(memory), 8'(word)});
        trx_write(part, TRX_COEF_LOW, data[15:0]);
        trx_write(part, TRX_COEF_HIGH, data[31:16]);
    endtask

    task automatic coef_read(input int part, input int memory, input int word, output logic [31:0] data);
        logic [15:0] low;
        logic [15:0] high;
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(memory), 8'(word)});
        trx_read(part, TRX_COEF_LOW, low);
        trx_read(part, TRX_COEF_HIGH, high);
        data = {high, low};
    endtask

    // -------------------------------------------------------------------------
    // Port monitors
    // -------------------------------------------------------------------------

    int      monitors_on;
    int      quiet_window;
    int      quiet_violations;
    logic    host_req_last;
    logic    host_req_older;
    logic    host_ack_last;
    int      phase_updates;
    int      phase_step_limit;
    int      phase_step_slack;
    int      phase_step_errors;
    logic [11:0] phase_last;
    int      phase_seen;
    longint  phase_edges [$];
    longint  network_edges [$];
    longint  last_phase_edge;
    longint  longest_phase_gap;
    int      phase_log_on;
    longint  phase_log_cycles [$];
    logic [11:0] phase_log_commands [$];

    initial begin
        monitors_on       = 0;
        quiet_window      = 0;
        quiet_violations  = 0;
        host_req_last     = 1'b0;
        host_req_older    = 1'b0;
        host_ack_last     = 1'b0;
        phase_updates     = 0;
        phase_step_limit  = 32;
        phase_step_slack  = 1;
        phase_step_errors = 0;
        phase_last        = '0;
        phase_seen        = 0;
        last_phase_edge   = 0;
        longest_phase_gap = 0;
        phase_log_on      = 0;
    end

    // A rising acknowledge is only shown for a request that is still raised.
    // The host side registers its inputs, so one cycle of lag is allowed.
    always @(posedge clk_host) begin
        if (monitors_on != 0 && rst_host_n) begin
            if (host_ack && !host_ack_last && !host_req_last && !host_req_older)
                fail("host_ack rose with no request raised");
        end
        host_req_older = host_req_last;
        host_req_last  = host_req;
        host_ack_last  = host_ack;
    end

    // Edges are counted at the clock edge that samples each port
    always @(posedge clk_core) begin
        if (monitors_on != 0) begin
            if (afe_rx_valid[PART_N0] || afe_rx_valid[PART_N1]) begin
                network_edges.push_back(cycle);
                if (network_edges.size() > 64)
                    void'(network_edges.pop_front());
            end
            if (phase_valid) begin
                logic [11:0] step;
                int          magnitude;
                phase_edges.push_back(cycle);
                if (phase_edges.size() > 64)
                    void'(phase_edges.pop_front());
                if (phase_seen != 0) begin
                    step      = phase_cmd - phase_last;
                    magnitude = int'(signed'(step));
                    if (magnitude < 0)
                        magnitude = -magnitude;
                    if (magnitude > phase_step_limit + phase_step_slack) begin
                        phase_step_errors++;
                        if (phase_step_errors <= 4)
                            fail($sformatf("phase_cmd stepped by %0d, limit %0d", int'(signed'(step)), phase_step_limit));
                    end
                    if (cycle - last_phase_edge > longest_phase_gap)
                        longest_phase_gap = cycle - last_phase_edge;
                end
                phase_last      = phase_cmd;
                phase_seen      = 1;
                last_phase_edge = cycle;
                phase_updates++;
                if (phase_log_on != 0) begin
                    phase_log_cycles.push_back(cycle);
                    phase_log_commands.push_back(phase_cmd);
                end
            end
            if (quiet_window != 0) begin
                for (int p = 0; p < 4; p++)
                    if (afe_tx_data[p] != 12'h0) begin
                        quiet_violations++;
                        if (quiet_violations <= 4)
                            fail($sformatf("afe_%s_tx_data is %h during reset or clear pass", part_name(p), afe_tx_data[p]));
                    end
                if (phase_valid) begin
                    quiet_violations++;
                    if (quiet_violations <= 4)
                        fail("phase_valid during reset or clear pass");
                end
            end
        end
    end

    // Receive samples taken by each partition
    logic [13:0] rx_samples [4][$];
    int          rx_recording [4];

    initial
        for (int p = 0; p < 4; p++)
            rx_recording[p] = 0;

    always @(posedge clk_core)
        for (int p = 0; p < 4; p++)
            if (rx_recording[p] != 0 && afe_rx_valid[p])
                rx_samples[p].push_back(afe_rx_data[p]);

    // Cycles of the receive strobes, for the timing loop model
    longint strobe_cycles [4][$];
    int     strobe_log_on;

    initial
        strobe_log_on = 0;

    always @(posedge clk_core)
        for (int p = 0; p < 4; p++)
            if (strobe_log_on != 0 && afe_rx_valid[p])
                strobe_cycles[p].push_back(cycle);

    // -------------------------------------------------------------------------
    // Bench helpers
    // -------------------------------------------------------------------------

    localparam logic [15:0] CONTROL_DATA_TRAFFIC = CONTROL_ENABLE | CONTROL_DATA_MODE | CONTROL_ADAPT_FFE
                                                 | CONTROL_ADAPT_ECHO | CONTROL_ADAPT_FBF | CONTROL_TED;
    localparam logic [15:0] CONTROL_ACTIVATION   = CONTROL_ENABLE | CONTROL_ADAPT_ECHO | CONTROL_ADAPT_FBF;

    // Reset adaptation steps (mu_fbf 6, mu_echo 5, mu_ffe 12)
    localparam logic [15:0] MU_TRAINING = {1'b0, 5'd6, 5'd5, 5'd12};

    logic [31:0] precoder_words [4][256];
    int          precoder_taps  [4];
    logic [31:0] channel_words  [4][256];
    int          channel_taps   [4];

    logic [31:0] file_words     [256];

    task automatic load_vectors();
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 256; i++)
                file_words[i] = END_OF_FILE;
            $readmemh($sformatf("tests/cases/precoder_%s.hex", part_name(p)), file_words);
            for (int i = 0; i < 256; i++)
                precoder_words[p][i] = file_words[i];
            for (int i = 0; i < 256; i++)
                file_words[i] = END_OF_FILE;
            $readmemh($sformatf("tests/cases/channel_%s.hex", part_name(p)), file_words);
            for (int i = 0; i < 256; i++)
                channel_words[p][i] = file_words[i];

            precoder_taps[p] = 0;
            while (precoder_taps[p] < 128 && precoder_words[p][precoder_taps[p]] != END_OF_FILE)
                precoder_taps[p]++;
            channel_taps[p] = 0;
            while (channel_taps[p] < 128 && channel_words[p][channel_taps[p]] != END_OF_FILE)
                channel_taps[p]++;
            if (precoder_taps[p] != FBF_TAPS || channel_taps[p] != FBF_TAPS)
                fail($sformatf("%s vectors hold %0d precoder and %0d channel words, not %0d", part_name(p),
                               precoder_taps[p], channel_taps[p], FBF_TAPS));
        end

        u_afe_n0.load("n0");
        u_afe_n1.load("n1");
        u_afe_c0.load("c0");
        u_afe_c1.load("c1");
        $display("line vectors: n0 %0d, n1 %0d, c0 %0d, c1 %0d symbols; n0 errors %0d; activation %0d; hunt n0 %0d, c1 %0d",
                 u_afe_n0.data_length, u_afe_n1.data_length, u_afe_c0.data_length, u_afe_c1.data_length,
                 u_afe_n0.error_length, u_afe_n0.activation_length, u_afe_n0.hunt_length, u_afe_c1.hunt_length);
        if (u_afe_n0.hunt_length == 0 || u_afe_c1.hunt_length == 0)
            fail("hunt line vectors of n0 or c1 missing");

        u_receiver_d0.configure("d0 on c0", 1, "tests/cases/payload_0.hex");
        u_receiver_d1.configure("d1 on n0", 0, "tests/cases/payload_1.hex");
        u_receiver_d2.configure("d2 on c1", 1, "tests/cases/payload_2.hex");
        u_receiver_d3.configure("d3 on n1", 0, "tests/cases/payload_3.hex");
        u_receiver_d0.load_precoder("c0");
        u_receiver_d1.load_precoder("n0");
        u_receiver_d2.load_precoder("c1");
        u_receiver_d3.load_precoder("n1");
        $display("payload vectors: %0d, %0d, %0d, %0d nibbles", u_receiver_d0.payload_length,
                 u_receiver_d1.payload_length, u_receiver_d2.payload_length, u_receiver_d3.payload_length);
    endtask

    task automatic afe_source(input int part, input int source, input int start_index);
        case (part)
            PART_N0: u_afe_n0.select_source(source, start_index);
            PART_N1: u_afe_n1.select_source(source, start_index);
            PART_C0: u_afe_c0.select_source(source, start_index);
            default: u_afe_c1.select_source(source, start_index);
        endcase
    endtask

    task automatic afe_hold(input int part, input int forever_hold, input int ticks);
        case (part)
            PART_N0: begin u_afe_n0.hold_forever = forever_hold; u_afe_n0.hold_ticks = ticks; end
            PART_N1: begin u_afe_n1.hold_forever = forever_hold; u_afe_n1.hold_ticks = ticks; end
            PART_C0: begin u_afe_c0.hold_forever = forever_hold; u_afe_c0.hold_ticks = ticks; end
            default: begin u_afe_c1.hold_forever = forever_hold; u_afe_c1.hold_ticks = ticks; end
        endcase
    endtask

    function automatic int afe_strobes(input int part);
        case (part)
            PART_N0: return u_afe_n0.strobe_count;
            PART_N1: return u_afe_n1.strobe_count;
            PART_C0: return u_afe_c0.strobe_count;
            default: return u_afe_c1.strobe_count;
        endcase
    endfunction

    function automatic int afe_exhausted(input int part);
        case (part)
            PART_N0: return u_afe_n0.exhausted;
            PART_N1: return u_afe_n1.exhausted;
            PART_C0: return u_afe_c0.exhausted;
            default: return u_afe_c1.exhausted;
        endcase
    endfunction

    // Armed while the partition is disabled, so that the count of samples
    // starts at its enable
    task automatic transmit_arm(input int part, input int precode);
        case (part)
            PART_N0: u_transmit_n0.arm("n0", precode);
            PART_N1: u_transmit_n1.arm("n1", precode);
            PART_C0: u_transmit_c0.arm("c0", precode);
            default: u_transmit_c1.arm("c1", precode);
        endcase
    endtask

    function automatic int transmit_checked(input int part);
        case (part)
            PART_N0: return u_transmit_n0.checked;
            PART_N1: return u_transmit_n1.checked;
            PART_C0: return u_transmit_c0.checked;
            default: return u_transmit_c1.checked;
        endcase
    endfunction

    function automatic int transmit_errors(input int part);
        case (part)
            PART_N0: return u_transmit_n0.errors;
            PART_N1: return u_transmit_n1.errors;
            PART_C0: return u_transmit_c0.errors;
            default: return u_transmit_c1.errors;
        endcase
    endfunction

    function automatic void check_transmit_errors();
        for (int p = 0; p < 4; p++)
            check(transmit_errors(p) == 0, $sformatf("%s: %0d transmit samples differ from the shaping filter of the symbols sent",
                                                     part_name(p), transmit_errors(p)));
    endfunction

    task automatic check_transmit_seen(input int part, input int least);
        check(transmit_checked(part) >= least,
              $sformatf("%s: only %0d transmit samples checked bit for bit", part_name(part), transmit_checked(part)));
        $display("%s: %0d transmit samples checked bit for bit", part_name(part), transmit_checked(part));
    endtask

    typedef struct {
        int      in_sync;
        int      aligned;
        int      frames;
        int      crc_good;
        int      crc_errors;
        int      sync_losses;
        int      flagged_frames;
        int      good_bits;
        int      bad_nibbles;
        int      compared_nibbles;
        int      filler_nibbles;
        int      filler_after_align;
        int      code_violations;
        int      alignment_failures;
        int      reference_exhausted;
        int      window_frames;
        int      window_bits;
        realtime window_start;
        realtime window_end;
        int      payload_nibbles;
        int      pass_through_frames;
        int      lead_in_errors;
        int      first_frame_nibble;
    } receiver_status_t;

    function automatic receiver_status_t receiver_status(input int direction);
        receiver_status_t status;
        case (direction)
            0: begin
                status = '{u_receiver_d0.in_sync, u_receiver_d0.aligned, u_receiver_d0.frames,
                           u_receiver_d0.crc_good, u_receiver_d0.crc_errors, u_receiver_d0.sync_losses,
                           u_receiver_d0.flagged_frames, u_receiver_d0.good_bits, u_receiver_d0.bad_nibbles,
                           u_receiver_d0.compared_nibbles, u_receiver_d0.filler_nibbles,
                           u_receiver_d0.filler_after_align, u_receiver_d0.code_violations,
                           u_receiver_d0.alignment_failures, u_receiver_d0.reference_exhausted,
                           u_receiver_d0.window_frames, u_receiver_d0.window_bits_closed,
                           u_receiver_d0.window_start, u_receiver_d0.window_end,
                           u_receiver_d0.payload_nibbles, u_receiver_d0.pass_through_frames,
                           u_receiver_d0.lead_in_errors, u_receiver_d0.first_frame_nibble};
            end
            1: begin
                status = '{u_receiver_d1.in_sync, u_receiver_d1.aligned, u_receiver_d1.frames,
                           u_receiver_d1.crc_good, u_receiver_d1.crc_errors, u_receiver_d1.sync_losses,
                           u_receiver_d1.flagged_frames, u_receiver_d1.good_bits, u_receiver_d1.bad_nibbles,
                           u_receiver_d1.compared_nibbles, u_receiver_d1.filler_nibbles,
                           u_receiver_d1.filler_after_align, u_receiver_d1.code_violations,
                           u_receiver_d1.alignment_failures, u_receiver_d1.reference_exhausted,
                           u_receiver_d1.window_frames, u_receiver_d1.window_bits_closed,
                           u_receiver_d1.window_start, u_receiver_d1.window_end,
                           u_receiver_d1.payload_nibbles, u_receiver_d1.pass_through_frames,
                           u_receiver_d1.lead_in_errors, u_receiver_d1.first_frame_nibble};
            end
            2: begin
                status = '{u_receiver_d2.in_sync, u_receiver_d2.aligned, u_receiver_d2.frames,
                           u_receiver_d2.crc_good, u_receiver_d2.crc_errors, u_receiver_d2.sync_losses,
                           u_receiver_d2.flagged_frames, u_receiver_d2.good_bits, u_receiver_d2.bad_nibbles,
                           u_receiver_d2.compared_nibbles, u_receiver_d2.filler_nibbles,
                           u_receiver_d2.filler_after_align, u_receiver_d2.code_violations,
                           u_receiver_d2.alignment_failures, u_receiver_d2.reference_exhausted,
                           u_receiver_d2.window_frames, u_receiver_d2.window_bits_closed,
                           u_receiver_d2.window_start, u_receiver_d2.window_end,
                           u_receiver_d2.payload_nibbles, u_receiver_d2.pass_through_frames,
                           u_receiver_d2.lead_in_errors, u_receiver_d2.first_frame_nibble};
            end
            default: begin
                status = '{u_receiver_d3.in_sync, u_receiver_d3.aligned, u_receiver_d3.frames,
                           u_receiver_d3.crc_good, u_receiver_d3.crc_errors, u_receiver_d3.sync_losses,
                           u_receiver_d3.flagged_frames, u_receiver_d3.good_bits, u_receiver_d3.bad_nibbles,
                           u_receiver_d3.compared_nibbles, u_receiver_d3.filler_nibbles,
                           u_receiver_d3.filler_after_align, u_receiver_d3.code_violations,
                           u_receiver_d3.alignment_failures, u_receiver_d3.reference_exhausted,
                           u_receiver_d3.window_frames, u_receiver_d3.window_bits_closed,
                           u_receiver_d3.window_start, u_receiver_d3.window_end,
                           u_receiver_d3.payload_nibbles, u_receiver_d3.pass_through_frames,
                           u_receiver_d3.lead_in_errors, u_receiver_d3.first_frame_nibble};
            end
        endcase
        return status;
    endfunction

    task automatic receiver_restart(input int direction, input int precode);
        case (direction)
            0: begin u_receiver_d0.precode = precode; u_receiver_d0.restart(); u_receiver_d0.clear_counts(); end
            1: begin u_receiver_d1.precode = precode; u_receiver_d1.restart(); u_receiver_d1.clear_counts(); end
            2: begin u_receiver_d2.precode = precode; u_receiver_d2.restart(); u_receiver_d2.clear_counts(); end
            default: begin u_receiver_d3.precode = precode; u_receiver_d3.restart(); u_receiver_d3.clear_counts(); end
        endcase
    endtask

    task automatic receiver_realign(input int direction);
        case (direction)
            0: u_receiver_d0.realign();
            1: u_receiver_d1.realign();
            2: u_receiver_d2.realign();
            default: u_receiver_d3.realign();
        endcase
    endtask

    task automatic receiver_check_payload(input int direction, input int enable);
        case (direction)
            0: u_receiver_d0.check_payload = enable;
            1: u_receiver_d1.check_payload = enable;
            2: u_receiver_d2.check_payload = enable;
            default: u_receiver_d3.check_payload = enable;
        endcase
    endtask

    // -------------------------------------------------------------------------
    // Common sequences
    // -------------------------------------------------------------------------

    // Both resets fall just after time zero, so that registers on gated
    // clocks see the edge even in a two-state simulator. Outputs are judged
    // only after release.
    task automatic power_on_reset();
        rst_core_n = 1'b0;
        rst_host_n = 1'b0;
        repeat (8) @(posedge clk_host);
        #3.1;
        rst_host_n = 1'b1;
        @(posedge clk_core);
        #1.3;
        rst_core_n = 1'b1;
        wait_core(8);
        monitors_on = 1;
    endtask

    // Frame check of the bench receivers against the stated check value
    function automatic void check_crc_reference();
        logic [5:0] crc;
        crc = '0;
        for (int i = 0; i < PAYLOAD_NIBBLES; i++)
            crc = crc6_nibble(crc, 4'hF);
        crc = crc6_bit(crc, 1'b0);
        crc = crc6_bit(crc, 1'b0);
        check(crc == 6'(CRC_ALL_ONES), $sformatf("bench CRC of an all-ones frame is %h, not %h", crc, CRC_ALL_ONES));
    endfunction

    localparam logic [9:0] ZERO_AFTER_RESET [5] = '{TRX_SYMBOL_CYCLES, TRX_OVERRUN, TRX_COEF_SELECT,
                                                    TRX_SYMBOL_COUNT, TRX_LAST_ERROR};

    task automatic check_identity();
        logic [31:0] word;
        logic [15:0] half;
        top_read(TOP_ID, word);
        check(word == TOP_ID_VALUE, $sformatf("top ID reads %h", word));
        top_read(TOP_LOOP_GAIN, word);
        check(word == 32'h0020_0063, $sformatf("LOOP_GAIN reads %h after reset", word));
        top_read(TOP_JB_START, word);
        check(word == 32'h0000_0080, $sformatf("JB_START reads %h after reset", word));
        top_read(TOP_CONTROL, word);
        check(word == 32'h0, $sformatf("top CONTROL reads %h after reset", word));
        top_write(TOP_JB_START, 32'h0000_0100);
        top_read(TOP_JB_START, word);
        check(word == 32'h0000_0100, $sformatf("JB_START reads %h after a write of 100", word));
        top_write(TOP_JB_START, 32'h0000_0080);
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_ID, half);
            check(half == TRX_ID_VALUE, $sformatf("%s ID reads %h", part_name(p), half));
            trx_read(p, TRX_MU, half);
            check(half == 16'h18AC, $sformatf("%s MU reads %h after reset", part_name(p), half));
            trx_read(p, TRX_LOCK_THRESHOLD, half);
            check(half == 16'h0040, $sformatf("%s LOCK_THRESHOLD reads %h after reset", part_name(p), half));
            trx_read(p, TRX_ERROR_LEVEL, half);
            check(half == 16'h7FFF, $sformatf("%s ERROR_LEVEL reads %h after reset", part_name(p), half));
            trx_read(p, TRX_CONTROL, half);
            check(half == 16'h0, $sformatf("%s CONTROL reads %h after reset", part_name(p), half));
            trx_read(p, TRX_STATUS, half);
            check(half == 16'h0, $sformatf("%s STATUS reads %h after reset", part_name(p), half));
            foreach (ZERO_AFTER_RESET[i]) begin
                trx_read(p, ZERO_AFTER_RESET[i], half);
                check(half == 16'h0, $sformatf("%s register %h reads %h after reset", part_name(p),
                                               ZERO_AFTER_RESET[i], half));
            end
            coef_read(p, MEMORY_FFE, 0, word);
            check(word == 32'h4000_0000, $sformatf("%s FFE word 0 reads %h after reset, not 4.0", part_name(p), word));
        end
    endtask

    // Zero words need no write, because every memory is cleared after reset
    task automatic load_precoders();
        logic [31:0] word;
        for (int p = 0; p < 4; p++) begin
            int last;
            last = -1;
            for (int j = 0; j < precoder_taps[p]; j++) begin
                if (precoder_words[p][j] != 32'h0) begin
                    coef_write(p, MEMORY_FEEDBACK, 128 + j, precoder_words[p][j]);
                    last = j;
                end
            end
            if (last >= 0) begin
                coef_read(p, MEMORY_FEEDBACK, 128 + last, word);
                check(word == precoder_words[p][last],
                      $sformatf("%s precoder word %0d reads %h, written %h", part_name(p), 128 + last, word,
                                precoder_words[p][last]));
            end
        end
    endtask

    // The AFE is held off while the partition is enabled, so that the first
    // transmit request after enable is phase 0 on both sides
    task automatic start_partition(input int part, input logic [15:0] control);
        afe_active[part] = 1'b0;
        trx_write(part, TRX_CONTROL, control);
        afe_active[part] = 1'b1;
    endtask

    // The symbol queue is empty when the partition is enabled, so the
    // underrun flag is set from then on and is cleared before traffic checks
    task automatic clear_enable_underrun(input int part);
        logic [15:0] value;
        trx_read(part, TRX_STATUS, value);
        check((value & STATUS_UNDERRUN) != 0,
              $sformatf("%s STATUS %h right after enable, tx_underrun not set", part_name(part), value));
        trx_write(part, TRX_STATUS, STATUS_UNDERRUN);
    endtask

    task automatic start_data_traffic(input int n0_source = SOURCE_DATA, input int n0_start = 0, input int hunt = 0);
        for (int p = 0; p < 4; p++)
            afe_source(p, (p == PART_N0) ? n0_source : SOURCE_DATA, (p == PART_N0) ? n0_start : 0);
        if (hunt != 0) begin
            afe_source(PART_N0, SOURCE_HUNT, 0);
            afe_source(PART_C1, SOURCE_HUNT, 0);
        end
        for (int d = 0; d < 4; d++)
            receiver_restart(d, 1);
        top_write(TOP_CONTROL, 32'h3);
        for (int p = 0; p < 4; p++)
            start_partition(p, CONTROL_DATA_TRAFFIC);
        for (int p = 0; p < 4; p++)
            clear_enable_underrun(p);
    endtask

    task automatic wait_aligned(input int direction_mask, input int symbol_limit);
        int done;
        int symbols;
        symbols = 0;
        do begin
            wait_symbols(16);
            symbols += 16;
            if (trace != 0 && symbols % 512 == 0)
                report_progress();
            done = 1;
            for (int d = 0; d < 4; d++)
                if (direction_mask[d] && receiver_status(d).aligned == 0)
                    done = 0;
        end while (done == 0 && symbols < symbol_limit);
        for (int d = 0; d < 4; d++)
            if (direction_mask[d] && receiver_status(d).aligned == 0)
                fail($sformatf("direction %0d payload not found within %0d symbols (in sync %0d, frames %0d, CRC errors %0d)",
                               d, symbol_limit, receiver_status(d).in_sync, receiver_status(d).frames,
                               receiver_status(d).crc_errors));
    endtask

    task automatic report_progress();
        logic [31:0] word;
        logic [15:0] value;
        $display("[%0t] symbols n0 %0d", $time, afe_strobes(PART_N0));
        report_receivers();
        for (int d = 0; d < 4; d++) begin
            top_read(TOP_FRAME_STATUS + 12'(d), word);
            $write("FRAME_STATUS[%0d] %h ", d, word);
            top_read(TOP_JB_STATUS + 12'(d), word);
            $display("JB_STATUS %h", word);
        end
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_STATUS, value);
            $write("%s STATUS %h ", part_name(p), value);
            trx_read(p, TRX_ERROR_LEVEL, value);
            $display("ERROR_LEVEL %h", value);
        end
    endtask

    task automatic report_receivers();
        for (int d = 0; d < 4; d++) begin
            receiver_status_t status;
            status = receiver_status(d);
            $display("direction %0d: sync %0d frames %0d crc ok %0d bad %0d, payload compared %0d bad %0d, flags %0d, code %0d, losses %0d",
                     d, status.in_sync, status.frames, status.crc_good, status.crc_errors, status.compared_nibbles,
                     status.bad_nibbles, status.flagged_frames, status.code_violations, status.sync_losses);
        end
    endtask

    task automatic check_clean_payload(input int direction, input string when);
        receiver_status_t status;
        status = receiver_status(direction);
        check(status.bad_nibbles == 0,
              $sformatf("direction %0d: %0d payload nibbles differ from the model %s", direction, status.bad_nibbles, when));
        check(status.crc_errors == 0,
              $sformatf("direction %0d: %0d regenerated frames with a bad CRC %s", direction, status.crc_errors, when));
        check(status.code_violations == 0,
              $sformatf("direction %0d: %0d symbols break the trellis code %s", direction, status.code_violations, when));
        check(status.sync_losses == 0,
              $sformatf("direction %0d: regenerated frame sync lost %0d times %s", direction, status.sync_losses, when));
        check(status.lead_in_errors == 0,
              $sformatf("direction %0d: %0d nonzero on-time samples ahead of the first symbol %s", direction,
                        status.lead_in_errors, when));
    endtask

    // -------------------------------------------------------------------------
    // Timing loop delay
    // -------------------------------------------------------------------------

    // Both network strobes of one symbol are withheld, so the phase updates
    // that follow the gap can only come from the strobe after it. The delay
    // is counted from the edge that samples afe_rx_valid to the edge that
    // samples phase_valid.
    task automatic measure_loop_delay(output int delay);
        int     per_symbol;
        int     updates_before;
        int     strobes_before;
        longint resume_edge;
        longint gap_start;
        int     found;

        updates_before = phase_updates;
        strobes_before = afe_strobes(PART_N0);
        wait_symbols(20);
        strobes_before = afe_strobes(PART_N0) - strobes_before;
        per_symbol = (2 * (phase_updates - updates_before) + strobes_before) / (2 * strobes_before);
        delay = -1;
        if (per_symbol < 1) begin
            fail("no phase updates while both network partitions are in data mode");
            return;
        end
        check(per_symbol == 2, $sformatf("%0d phase updates a symbol with both network partitions in data mode",
                                         per_symbol));

        wait_symbols(1);
        wait_core(20);
        afe_hold(PART_N0, 0, 1);
        afe_hold(PART_N1, 0, 1);
        wait_symbols(4);

        resume_edge = 0;
        gap_start   = 0;
        for (int i = 1; i < network_edges.size(); i++)
            if (network_edges[i] - network_edges[i - 1] > 150) begin
                gap_start   = network_edges[i - 1];
                resume_edge = network_edges[i];
            end
        if (resume_edge == 0) begin
            fail("network strobe gap not seen");
            return;
        end

        // An update inside the gap means the loop is not driven by the
        // timing errors alone, so no delay can be read
        foreach (phase_edges[i])
            if (phase_edges[i] > gap_start + 98 && phase_edges[i] <= resume_edge) begin
                fail($sformatf("phase update %0d cycles into a gap in the network strobes; loop delay not measured",
                               phase_edges[i] - gap_start));
                delay = -1;
                return;
            end
        found = 0;
        foreach (phase_edges[i])
            if (phase_edges[i] > resume_edge && found < per_symbol) begin
                found++;
                delay = int'(phase_edges[i] - resume_edge);
            end
        if (found < per_symbol) begin
            fail($sformatf("only %0d of %0d phase updates followed the network strobe", found, per_symbol));
            delay = -1;
        end
        if (delay >= 150)
            fail($sformatf("phase update %0d cycles after the strobe cannot be told from the next one", delay));
        $display("[%0t] loop delay %0d cycles, %0d updates a symbol", $time, delay, per_symbol);
    endtask

    task automatic report_symbol_cycles(output int most);
        logic [15:0] value;
        most = 0;
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_SYMBOL_CYCLES, value);
            $display("%s SYMBOL_CYCLES %0d", part_name(p), value);
            check(value != 0, $sformatf("%s SYMBOL_CYCLES reads zero under traffic", part_name(p)));
            if (int'(value) > most)
                most = int'(value);
        end
        $display("FIGURE symbol_cycles %0d", most);
    endtask

    // -------------------------------------------------------------------------
    // Run: workload
    // -------------------------------------------------------------------------

    // Lines n0 and c1 carry false sync words in the far end's lead-in, so
    // the true one opens the fifth candidate. Every frame is in sync at the
    // second true sync word, 32 symbols of decoder delay later. The limit
    // adds the polling interval and the register reads of one poll.
    localparam int LINE_FRAME_START   = 40;
    localparam int RECEIVE_SYNC_LIMIT = LINE_FRAME_START + 1 + FRAME_NIBBLES + 33 + 24;

    int receive_sync_strobes [4];

    task automatic poll_receive_sync();
        logic [31:0] word;
        for (int d = 0; d < 4; d++)
            if (receive_sync_strobes[d] < 0 && afe_strobes(RECEIVE_PART[d]) >= FRAME_NIBBLES) begin
                top_read(TOP_FRAME_STATUS + 12'(d), word);
                if (word[0] == 1'b1)
                    receive_sync_strobes[d] = afe_strobes(RECEIVE_PART[d]);
            end
    endtask

    task automatic run_workload();
        int          slowest;
        int          delay;
        int          most;
        logic [15:0] value;
        logic [31:0] word;

        // A low start level lets payload reach the regenerated frames soon
        // after the receive side is in sync
        for (int p = 0; p < 4; p++)
            transmit_arm(p, 1);
        top_write(TOP_JB_START, 32'd4);
        start_data_traffic(SOURCE_DATA, 0, 1);
        for (int d = 0; d < 4; d++)
            receive_sync_strobes[d] = -1;

        // Regenerated frames, with all-ones payload, start at enable
        begin
            int done;
            int symbols;
            symbols = 0;
            do begin
                wait_symbols(16);
                symbols += 16;
                poll_receive_sync();
                done = 1;
                for (int d = 0; d < 4; d++)
                    if (receiver_status(d).in_sync == 0)
                        done = 0;
            end while (done == 0 && symbols < FRAME_NIBBLES + 200);
            check(u_receiver_d0.in_sync != 0,
                  $sformatf("direction 0: no regenerated frame structure %0d symbols after enable (%0d nibbles, %0d all ones, %0d sync words, %0d failed their CRC)",
                            symbols, u_receiver_d0.nibble_count, u_receiver_d0.ones_seen, u_receiver_d0.sync_words_seen,
                            u_receiver_d0.hunt_failures));
            check(u_receiver_d1.in_sync != 0,
                  $sformatf("direction 1: no regenerated frame structure %0d symbols after enable (%0d nibbles, %0d all ones, %0d sync words, %0d failed their CRC)",
                            symbols, u_receiver_d1.nibble_count, u_receiver_d1.ones_seen, u_receiver_d1.sync_words_seen,
                            u_receiver_d1.hunt_failures));
            check(u_receiver_d2.in_sync != 0,
                  $sformatf("direction 2: no regenerated frame structure %0d symbols after enable (%0d nibbles, %0d all ones, %0d sync words, %0d failed their CRC)",
                            symbols, u_receiver_d2.nibble_count, u_receiver_d2.ones_seen, u_receiver_d2.sync_words_seen,
                            u_receiver_d2.hunt_failures));
            check(u_receiver_d3.in_sync != 0,
                  $sformatf("direction 3: no regenerated frame structure %0d symbols after enable (%0d nibbles, %0d all ones, %0d sync words, %0d failed their CRC)",
                            symbols, u_receiver_d3.nibble_count, u_receiver_d3.ones_seen, u_receiver_d3.sync_words_seen,
                            u_receiver_d3.hunt_failures));
            $display("[%0t] regenerated frames found %0d symbols after enable", $time, symbols);
        end

        // The regenerator starts its frame at the first nibble request
        for (int d = 0; d < 4; d++) begin
            int first;
            first = receiver_status(d).first_frame_nibble;
            if (first < 0)
                fail($sformatf("direction %0d: no regenerated frame confirmed by its CRC", d));
            else if (first != 0)
                fail($sformatf("direction %0d: first regenerated frame starts at transmitted symbol %0d, not 0", d,
                               first));
        end
        begin
            int symbols;
            symbols = 0;
            while (symbols < 400 && (receive_sync_strobes[0] < 0 || receive_sync_strobes[1] < 0
                                     || receive_sync_strobes[2] < 0 || receive_sync_strobes[3] < 0)) begin
                wait_symbols(8);
                symbols += 8;
                poll_receive_sync();
            end
        end
        for (int d = 0; d < 4; d++) begin
            $display("direction %0d: receive side in sync after %0d strobes of %s", d, receive_sync_strobes[d],
                     part_name(RECEIVE_PART[d]));
            check(receive_sync_strobes[d] >= 0 && receive_sync_strobes[d] <= RECEIVE_SYNC_LIMIT,
                  $sformatf("direction %0d: receive side in sync after %0d strobes, not at the second true sync word (by %0d)",
                            d, receive_sync_strobes[d], RECEIVE_SYNC_LIMIT));
        end
        wait_aligned(4'b1111, 1400);

        // Whole frames after alignment on every direction
        begin
            int done;
            int symbols;
            symbols = 0;
            do begin
                wait_symbols(32);
                symbols += 32;
                done = 1;
                for (int d = 0; d < 4; d++)
                    if (receiver_status(d).window_frames < 1)
                        done = 0;
            end while (done == 0 && symbols < 5600);
        end

        slowest = 0;
        for (int d = 0; d < 4; d++) begin
            receiver_status_t status;
            real kbps;
            status = receiver_status(d);
            if (status.window_frames < 1) begin
                fail($sformatf("direction %0d: no whole regenerated frame of payload", d));
                kbps = 0.0;
            end else begin
                kbps = real'(status.window_bits) / (status.window_end - status.window_start) * 1.0e6;
            end
            $display("direction %0d: %0d payload bits in %0d frames, %0.3f kb/s", d, status.window_bits,
                     status.window_frames, kbps);
            if (d == 0 || int'($floor(kbps)) < slowest)
                slowest = int'($floor(kbps));
            check_clean_payload(d, "in the workload");
        end
        $display("FIGURE payload_kbps %0d", slowest);

        measure_loop_delay(delay);
        if (delay >= 0)
            $display("FIGURE loop_latency_cycles %0d", delay);

        report_symbol_cycles(most);

        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_OVERRUN, value);
            check(value == 0, $sformatf("%s OVERRUN %0d at the nominal symbol rate", part_name(p), value));
            trx_read(p, TRX_STATUS, value);
            check((value & STATUS_UNDERRUN) == 0, $sformatf("%s STATUS %h shows a transmit underrun", part_name(p), value));
            if (p == PART_N0 || p == PART_N1)
                check((value & STATUS_LOCK) != 0, $sformatf("%s STATUS %h not in lock in data mode", part_name(p), value));
        end
        for (int d = 0; d < 4; d++) begin
            top_read(TOP_FRAME_STATUS + 12'(d), word);
            check(word[0] == 1'b1, $sformatf("FRAME_STATUS[%0d] %h not in sync", d, word));
            check(word[31:16] == 16'h0, $sformatf("FRAME_STATUS[%0d] %h counts CRC errors", d, word));
        end
        check(phase_step_errors == 0, "phase steps beyond the limit");
        report_receivers();
        for (int d = 0; d < 4; d++) begin
            check_clean_payload(d, "at the end of the workload");
            check(receiver_status(d).flagged_frames == 0,
                  $sformatf("direction %0d: %0d regenerated frames carry the section error flag", d,
                            receiver_status(d).flagged_frames));
            check(receiver_status(d).pass_through_frames == 0,
                  $sformatf("direction %0d: overhead bit 0 set in %0d frames, the line sends 0", d,
                            receiver_status(d).pass_through_frames));
        end
        for (int p = 0; p < 4; p++)
            check_transmit_seen(p, 3 * 4000);
    endtask

    // -------------------------------------------------------------------------
    // Run: activation
    // -------------------------------------------------------------------------

    // Expected state after exactly ACTIVATION_SYMBOLS symbols of training,
    // from the reference model run on the activation lines with this control
    // word, all-ones transmit nibbles and the echo and request timing of the
    // AFE model (ERROR_LEVEL, b_1 to b_8 in Q8.8, and the largest distance of
    // any b_1 to b_80 from the channel postcursors). The taps of c0 and c1
    // are still settling at this point, so their bound is wider.
    localparam int ACTIVATION_SYMBOLS       = 600;
    localparam int MODEL_ERROR_LEVEL [4]    = '{52, 57, 92, 95};
    localparam int MODEL_LOCK        [4]    = '{1, 1, 0, 0};
    localparam int MODEL_TAP_DISTANCE [4]   = '{1, 1, 3, 3};
    localparam int MODEL_TAPS [4][8] = '{
        '{ 4, -2,  1, -1,  0,  0,  0,  0},
        '{ 2,  2, -1,  1,  0,  0,  0, -1},
        '{-4,  2, -1,  0,  0, -1, -1,  0},
        '{ 2, -1, -2,  1, -1,  0, -1, -1}
    };

    task automatic afe_strobe_limit(input int part, input int limit);
        case (part)
            PART_N0: u_afe_n0.strobe_limit = limit;
            PART_N1: u_afe_n1.strobe_limit = limit;
            PART_C0: u_afe_c0.strobe_limit = limit;
            default: u_afe_c1.strobe_limit = limit;
        endcase
    endtask

    task automatic run_activation();
        logic [31:0] word;
        logic [15:0] value;
        int          done;

        // Strobes stop after exactly ACTIVATION_SYMBOLS, which freezes the
        // coefficients and the error level at a known symbol
        for (int p = 0; p < 4; p++) begin
            afe_source(p, SOURCE_ACTIVATION, 0);
            afe_strobe_limit(p, ACTIVATION_SYMBOLS);
            transmit_arm(p, 0);
        end
        for (int p = 0; p < 4; p++)
            start_partition(p, CONTROL_ACTIVATION);
        do begin
            wait_symbols(8);
            done = 1;
            for (int p = 0; p < 4; p++)
                if (afe_strobes(p) < ACTIVATION_SYMBOLS)
                    done = 0;
        end while (done == 0);
        wait_core(100);

        for (int p = 0; p < 4; p++) begin
            int worst;
            worst = 0;
            trx_read(p, TRX_ERROR_LEVEL, value);
            $display("%s ERROR_LEVEL %0d after %0d symbols of training", part_name(p), value, ACTIVATION_SYMBOLS);
            check(int'(value) == MODEL_ERROR_LEVEL[p],
                  $sformatf("%s ERROR_LEVEL %0d after training, model %0d", part_name(p), value, MODEL_ERROR_LEVEL[p]));
            trx_read(p, TRX_STATUS, value);
            check(((value & STATUS_LOCK) != 0) == (MODEL_LOCK[p] != 0),
                  $sformatf("%s STATUS %h after training, model lock %0d", part_name(p), value, MODEL_LOCK[p]));
            for (int j = 0; j < channel_taps[p]; j++) begin
                int trained;
                int expected;
                int distance;
                coef_read(p, MEMORY_FEEDBACK, j, word);
                trained  = int'(signed'(word[31:16]));
                expected = sign_extend16(channel_words[p][j]);
                distance = (trained > expected) ? trained - expected : expected - trained;
                if (distance > worst)
                    worst = distance;
                if (j < 8)
                    check(trained == MODEL_TAPS[p][j],
                          $sformatf("%s DFE tap b_%0d is %0d, model %0d", part_name(p), j + 1, trained,
                                    MODEL_TAPS[p][j]));
                else if (distance > MODEL_TAP_DISTANCE[p])
                    fail($sformatf("%s DFE tap b_%0d is %0d, channel postcursor %0d, model bound %0d", part_name(p),
                                   j + 1, trained, expected, MODEL_TAP_DISTANCE[p]));
            end
            $display("%s DFE taps within %0d LSB of the channel", part_name(p), worst);
            check_transmit_seen(p, 3 * (ACTIVATION_SYMBOLS - 8));
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: min_interval
    // -------------------------------------------------------------------------

    task automatic run_min_interval();
        logic [15:0] value;
        int          most;

        tick_fixed    = 1;
        tick_interval = 96;
        start_data_traffic();
        wait_symbols(150);

        report_symbol_cycles(most);
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_SYMBOL_CYCLES, value);
            check(value == 95, $sformatf("%s SYMBOL_CYCLES %0d at the shortest interval, not 95", part_name(p), value));
            trx_read(p, TRX_OVERRUN, value);
            check(value == 0, $sformatf("%s OVERRUN %0d with strobes 96 cycles apart", part_name(p), value));
            trx_read(p, TRX_STATUS, value);
            check((value & STATUS_UNDERRUN) == 0, $sformatf("%s STATUS %h shows a transmit underrun", part_name(p), value));
        end

        // One interval of 88 cycles, then one of 110 so that the late symbol
        // ends before the next strobe and only the early one is counted
        wait_core(10);
        tick_early = 88;
        wait_symbols(6);
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_OVERRUN, value);
            check(value == 1, $sformatf("%s OVERRUN %0d after one early strobe", part_name(p), value));
            trx_write(p, TRX_OVERRUN, 16'h0);
            trx_read(p, TRX_OVERRUN, value);
            check(value == 0, $sformatf("%s OVERRUN %0d after it was cleared", part_name(p), value));
        end
    endtask

    // -------------------------------------------------------------------------
    // Resets of one domain
    // -------------------------------------------------------------------------

    // The host side is reset while a request is raised; the host drops its
    // request and drives other values on the bus, as a host in reset would
    task automatic host_reset_pulse(input realtime delay, input logic write, input logic [15:0] address,
                                    input logic [31:0] data);
        host_busy = 1;
        host_edge();
        host_we    = write;
        host_addr  = address;
        host_wdata = data;
        host_req   = 1'b1;
        #(delay);
        rst_host_n = 1'b0;
        host_req   = 1'b0;
        host_addr  = 16'h1003;
        host_wdata = 32'hFFFF_FFFF;
        host_we    = 1'b1;
        #(3.0 * HOST_PERIOD);
        check(!host_ack, "host_ack high during host reset");
        @(posedge clk_host);
        #2.0;
        rst_host_n = 1'b1;
        host_busy  = 0;
    endtask

    // First access in the first host cycle after the reset ends
    task automatic first_access_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] word;
        int          ok;
        host_raise_now = 1;
        host_access(1'b0, address, 32'h0, word, ok);
        check(ok != 0 && word == expected,
              $sformatf("first read after reset of %s returned %h, expected %h", what, word, expected));
    endtask

    task automatic run_host_reset();
        logic [15:0] value;
        logic [15:0] previous;
        logic [15:0] count_before;
        logic [31:0] word;
        int          strobes_before;
        int          strobes_after;
        int          compared_before    [4];
        int          transmitted_before [4];

        // Payload flows on every direction before the first host reset
        top_write(TOP_JB_START, 32'd4);
        start_data_traffic();
        wait_aligned(4'b1111, 3400);
        wait_symbols(20);
        for (int d = 0; d < 4; d++) begin
            check_clean_payload(d, "before the host resets");
            compared_before[d]    = receiver_status(d).compared_nibbles;
            transmitted_before[d] = afe_strobes(TRANSMIT_PART[d]);
        end
        trx_read(PART_C1, TRX_SYMBOL_COUNT, count_before);
        strobes_before = afe_strobes(PART_C1);

        trx_write(PART_C1, TRX_LOCK_THRESHOLD, 16'h0055);
        for (int k = 0; k < 6; k++) begin
            realtime delay;
            delay = 5.0 + 23.0 * k;

            // Plain register write in flight
            trx_read(PART_C1, TRX_LOCK_THRESHOLD, previous);
            host_reset_pulse(delay, 1'b1, trx_address(PART_C1, TRX_LOCK_THRESHOLD), {16'h0, 16'h0100 + 16'(k)});
            first_access_read({4'h0, TOP_ID}, TOP_ID_VALUE, "top ID");
            trx_read(PART_C1, TRX_LOCK_THRESHOLD, value);
            check(value == previous || value == 16'h0100 + 16'(k),
                  $sformatf("c1 LOCK_THRESHOLD %h after a host reset during its write of %h (was %h)", value,
                            16'h0100 + 16'(k), previous));
            trx_read(PART_N1, TRX_MU, value);
            check(value == MU_TRAINING, $sformatf("n1 MU %h changed by a host reset", value));

            // Coefficient read in flight, which waits for the host slot
            trx_write(PART_N0, TRX_COEF_SELECT, {6'h0, 2'(MEMORY_ECHO), 8'd10});
            host_reset_pulse(delay, 1'b0, trx_address(PART_N0, TRX_COEF_LOW), 32'h0);
            first_access_read({4'h0, TOP_JB_START}, 32'd4, "JB_START");
        end

        // The core side kept running: every strobe was processed, and each
        // direction carried its payload without a gap or an error
        strobes_after = afe_strobes(PART_C1);
        trx_read(PART_C1, TRX_SYMBOL_COUNT, value);
        begin
            int processed;
            int strobes;
            processed = int'(16'(value - count_before));
            strobes   = afe_strobes(PART_C1) - strobes_before;
            // One strobe either side may fall between a read and its strobe count
            check(processed >= strobes_after - strobes_before - 1 && processed <= strobes + 1,
                  $sformatf("c1 processed %0d symbols across the host resets, %0d to %0d strobes", processed,
                            strobes_after - strobes_before, strobes));
        end
        for (int d = 0; d < 4; d++) begin
            receiver_status_t status;
            status = receiver_status(d);
            check(status.code_violations == 0,
                  $sformatf("direction %0d: %0d symbols break the trellis code across host resets", d,
                            status.code_violations));
        end
        wait_symbols(20);
        for (int d = 0; d < 4; d++) begin
            receiver_status_t status;
            int               compared;
            int               symbols;
            status   = receiver_status(d);
            compared = status.compared_nibbles - compared_before[d];
            symbols  = afe_strobes(TRANSMIT_PART[d]) - transmitted_before[d];
            $display("direction %0d: %0d payload nibbles in %0d symbols across the host resets", d, compared, symbols);
            check_clean_payload(d, "across the host resets");
            check(status.in_sync != 0 && status.aligned != 0,
                  $sformatf("direction %0d: payload lost across the host resets (in sync %0d, aligned %0d)", d,
                            status.in_sync, status.aligned));
            // Frame overhead takes four nibbles a frame
            check(compared >= symbols - 4 * (symbols / FRAME_NIBBLES + 1) - 2 && compared <= symbols + 2,
                  $sformatf("direction %0d: %0d payload nibbles compared in %0d symbols across the host resets", d,
                            compared, symbols));
        end
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_CONTROL, value);
            check(value == CONTROL_DATA_TRAFFIC, $sformatf("%s CONTROL %h after host resets", part_name(p), value));
        end
        top_read(TOP_CONTROL, word);
        check(word == 32'h3, $sformatf("top CONTROL %h after host resets", word));
    endtask

    task automatic core_reset_pulse(output longint release_cycle);
        quiet_window = 1;
        rst_core_n   = 1'b0;
        wait_core(24);
        #1.3;
        rst_core_n    = 1'b1;
        release_cycle = cycle;
        fork
            begin
                wait_core(258);
                quiet_window = 0;
            end
        join_none
    endtask

    task automatic run_core_reset();
        logic [31:0] word;
        logic [15:0] value;
        longint      release_cycle;
        int          ok;
        int          nonzero;

        start_data_traffic();
        wait_symbols(120);

        // A partition write in flight when the core side resets
        for (int k = 0; k < 3; k++) begin
            realtime delay;
            delay = 12.0 + 45.0 * k;
            host_busy = 1;
            host_edge();
            host_we    = 1'b1;
            host_addr  = trx_address(PART_N0, TRX_LOCK_THRESHOLD);
            host_wdata = {16'h0, 16'h0123 + 16'(k)};
            host_req   = 1'b1;
            #(delay);
            check(!host_ack, "write acknowledged before the core reset could meet it");
            core_reset_pulse(release_cycle);
            while (!host_ack && cycle < release_cycle + 4000)
                host_edge();
            check(host_ack, "write in flight at the core reset never acknowledged");
            check(cycle >= release_cycle + 256,
                  $sformatf("write acknowledged %0d cycles after the core reset, inside the clear pass",
                            cycle - release_cycle));
            host_req = 1'b0;
            while (host_ack)
                host_edge();
            host_busy = 0;
            trx_read(PART_N0, TRX_LOCK_THRESHOLD, value);
            check(value == 16'h0123 + 16'(k),
                  $sformatf("n0 LOCK_THRESHOLD %h, expected the write in flight (%h) performed after the clear pass",
                            value, 16'h0123 + 16'(k)));
            trx_read(PART_N0, TRX_CONTROL, value);
            check(value == 16'h0, $sformatf("n0 CONTROL %h after the core reset", value));
            trx_read(PART_N0, TRX_LAST_ERROR, value);
            check(value == 16'h0, $sformatf("n0 LAST_ERROR %h after the core reset", value));
            trx_read(PART_N0, TRX_ERROR_LEVEL, value);
            check(value == 16'h7FFF, $sformatf("n0 ERROR_LEVEL %h after the core reset", value));
        end

        // First access after the reset ends, in mid-traffic
        start_data_traffic();
        wait_symbols(60);
        host_edge();
        core_reset_pulse(release_cycle);
        host_raise_now = 1;
        host_access(1'b0, trx_address(PART_N1, TRX_MU), 32'h0, word, ok);
        check(ok != 0 && word == 32'h18AC, $sformatf("first read after the core reset: n1 MU %h", word));
        check(host_ack_cycle >= release_cycle + 256,
              $sformatf("first access served %0d cycles after the core reset, inside the clear pass",
                        host_ack_cycle - release_cycle));
        top_read(TOP_CONTROL, word);
        check(word == 32'h0, $sformatf("top CONTROL %h after the core reset", word));
        top_read(TOP_LOOP_PHASE, word);
        check(word == 32'h0, $sformatf("LOOP_PHASE %h after the core reset", word));
        trx_read(PART_N0, TRX_SYMBOL_COUNT, value);
        check(value == 16'h0, $sformatf("n0 SYMBOL_COUNT %h after the core reset", value));
        for (int d = 0; d < 4; d++) begin
            top_read(TOP_FRAME_STATUS + 12'(d), word);
            check(word == 32'h0, $sformatf("FRAME_STATUS[%0d] %h after the core reset", d, word));
        end
        check(quiet_violations == 0, "ports active during the clear pass");

        // Traffic starts again
        start_data_traffic();
        nonzero = 0;
        repeat (40) begin
            wait_symbols(1);
            if (afe_tx_data[PART_C0] != 12'h0)
                nonzero++;
        end
        check(nonzero > 0, "c0 does not transmit after the core reset");

        check_reset_in_bist();
    endtask

    // Words outside the taps and sets in use, at both ends of each range
    localparam int CLEARED_ECHO     [4] = '{90, 127, 200, 255};
    localparam int CLEARED_FEEDBACK [4] = '{81, 127, 208, 255};

    // A core reset during BIST leaves every engine idle: no clear pass
    // follows later, and the next BIST runs as usual
    task automatic check_reset_in_bist();
        logic [31:0] word;
        logic [15:0] value;
        longint      release_cycle;

        foreach (CLEARED_ECHO[i])
            coef_write(PART_N0, MEMORY_ECHO, CLEARED_ECHO[i], 32'hA500_0000 | 32'(i + 1));
        foreach (CLEARED_FEEDBACK[i])
            coef_write(PART_N0, MEMORY_FEEDBACK, CLEARED_FEEDBACK[i], 32'h5A00_0000 | 32'(i + 1));
        coef_write(PART_N0, MEMORY_FFE, 1, 32'h0012_3400);
        coef_write(PART_N0, MEMORY_FFE, 15, 32'hFFED_CC00);

        top_write(TOP_MBIST, 32'h1);
        do
            top_read(TOP_MBIST, word);
        while ((word & 32'h6) == 0);
        wait_core(1500);
        host_edge();
        core_reset_pulse(release_cycle);

        top_read(TOP_MBIST, word);
        check(word == 32'h0, $sformatf("MBIST %h after a core reset during BIST", word));
        foreach (CLEARED_ECHO[i]) begin
            coef_read(PART_N0, MEMORY_ECHO, CLEARED_ECHO[i], word);
            check(word == 32'h0, $sformatf("n0 echo word %0d reads %h after the clear pass", CLEARED_ECHO[i], word));
        end
        foreach (CLEARED_FEEDBACK[i]) begin
            coef_read(PART_N0, MEMORY_FEEDBACK, CLEARED_FEEDBACK[i], word);
            check(word == 32'h0, $sformatf("n0 feedback word %0d reads %h after the clear pass", CLEARED_FEEDBACK[i],
                                           word));
        end
        coef_read(PART_N0, MEMORY_FEEDBACK, 128, word);
        check(word == 32'h0, $sformatf("n0 precoder word 128 reads %h after the clear pass", word));
        coef_read(PART_N0, MEMORY_FFE, 0, word);
        check(word == 32'h4000_0000, $sformatf("n0 FFE word 0 reads %h after the core reset", word));
        coef_read(PART_N0, MEMORY_FFE, 1, word);
        check(word == 32'h0, $sformatf("n0 FFE word 1 reads %h after the core reset", word));
        coef_read(PART_N0, MEMORY_FFE, 15, word);
        check(word == 32'h0, $sformatf("n0 FFE word 15 reads %h after the core reset", word));

        // Words written now must outlast a BIST run's length
        for (int p = 0; p < 4; p++)
            coef_write(p, MEMORY_ECHO, 200, 32'hC0DE_0000 | 32'(p));
        wait_core(7000);
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_STATUS, value);
            check(value == 16'h0, $sformatf("%s STATUS %h long after a core reset during BIST", part_name(p), value));
            coef_read(p, MEMORY_ECHO, 200, word);
            check(word == (32'hC0DE_0000 | 32'(p)),
                  $sformatf("%s echo word 200 reads %h long after a core reset during BIST", part_name(p), word));
        end
        top_read(TOP_MBIST, word);
        check(word == 32'h0, $sformatf("MBIST %h long after a core reset during BIST", word));

        top_write(TOP_MBIST, 32'h1);
        wait_bist(word);
        check(word[3] == 1'b0 && word[11:4] == 8'h0, $sformatf("MBIST %h after a core reset during BIST", word));
    endtask

    // -------------------------------------------------------------------------
    // Run: coef_access
    // -------------------------------------------------------------------------

    // Step sizes that bound one symbol's update well below 0x8000, so a
    // torn read (a jump of 0x10000) can be told from adaptation
    localparam logic [15:0] MU_DATA_CHECK       = {1'b0, 5'd10, 5'd10, 5'd22};
    localparam logic [15:0] MU_ACTIVATION_CHECK = {1'b0, 5'd14, 5'd16, 5'd26};

    function automatic int update_bound(input int part, input int memory);
        int data_side;
        data_side = (part == PART_N0 || part == PART_C0);
        case (memory)
            MEMORY_ECHO:     return data_side ? 2048 : 4096;
            MEMORY_FEEDBACK: return data_side ? 512 : 4096;
            default:         return data_side ? 512 : 4096;
        endcase
    endfunction

    function automatic logic [31:0] word_mask(input int memory);
        case (memory)
            MEMORY_FEEDBACK: return 32'hFFFF_FFC0;
            MEMORY_FFE:      return 32'hFFFF_FF00;
            default:         return 32'hFFFF_FFFF;
        endcase
    endfunction

    task automatic check_adapting_write(input int part, input int memory, input int word, input logic [31:0] data);
        logic [31:0] read_back;
        int          strobes;
        longint      difference;
        longint      bound;
        strobes = afe_strobes(part);
        coef_write(part, memory, word, data);
        coef_read(part, memory, word, read_back);
        strobes    = afe_strobes(part) - strobes;
        bound      = longint'(strobes + 1) * update_bound(part, memory) + 255;
        difference = longint'(signed'(read_back & word_mask(memory))) - longint'(signed'(data & word_mask(memory)));
        if (difference < 0)
            difference = -difference;
        if (bound >= 32'h8000)
            fail($sformatf("%s memory %0d word %0d: %0d symbols between write and read, too many to judge",
                           part_name(part), memory, word, strobes));
        if (difference > bound)
            fail($sformatf("%s memory %0d word %0d written %h, read %h after %0d symbols (bound %0d)",
                           part_name(part), memory, word, data, read_back, strobes, bound));
    endtask

    task automatic check_exact_write(input int part, input int memory, input int word, input logic [31:0] data,
                                     input logic [31:0] expected);
        logic [31:0] read_back;
        coef_write(part, memory, word, data);
        coef_read(part, memory, word, read_back);
        check(read_back == expected, $sformatf("%s memory %0d word %0d written %h, read %h, expected %h",
                                               part_name(part), memory, word, data, read_back, expected));
    endtask

    task automatic check_refusal(input int part);
        logic [15:0] status_before;
        logic [15:0] status_after;
        logic [15:0] low;
        trx_read(part, TRX_STATUS, status_before);
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(MEMORY_ECHO), 8'd3});
        trx_read(part, TRX_COEF_LOW, low);
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(MEMORY_ECHO), 8'd4});
        trx_write(part, TRX_COEF_LOW, 16'h5A5A);
        trx_write(part, TRX_COEF_HIGH, 16'hA5A5);
        trx_read(part, TRX_STATUS, status_after);
        if ((status_before & STATUS_BIST_BUSY) == 0 || (status_after & STATUS_BIST_BUSY) == 0) begin
            fail($sformatf("%s BIST not busy around the refused access (STATUS %h, %h)", part_name(part),
                           status_before, status_after));
            return;
        end
        check(low == 16'h0, $sformatf("%s coefficient read during BIST returned %h", part_name(part), low));
        check((status_after & STATUS_REFUSED) != 0,
              $sformatf("%s STATUS %h does not flag the refused access", part_name(part), status_after));
    endtask

    task automatic wait_bist(output logic [31:0] result);
        int polls;
        polls = 0;
        do begin
            wait_core(100);
            top_read(TOP_MBIST, result);
            polls++;
        end while ((result & 32'h4) == 0 && polls < 2000);
        check((result & 32'h4) != 0, $sformatf("BIST not done, MBIST %h", result));
    endtask

    // One FFE pass checked tap by tap. The echo and feedback memories are
    // cleared and do not adapt, so xc is the AFE sample and B is zero. The
    // snapshot is taken with the strobes held, and c_1 is then rewritten
    // through its high half alone, which keeps the low half of the holding
    // register from the read before it.
    localparam logic [15:0] MU_FFE_STEP      = {1'b0, 5'd6, 5'd5, 5'd10};
    localparam int          FFE_FILL_SYMBOLS = 20;

    function automatic longint sample_value(input logic [13:0] sample);
        return longint'(signed'(sample));
    endfunction

    // The AFE stops at the limit, and the last symbol's work ends
    task automatic wait_strobe_limit(input int part, input int limit);
        while (afe_strobes(part) < limit)
            wait_core(8);
        wait_core(120);
    endtask

    task automatic check_ffe_step(input int part);
        logic [31:0] word;
        logic [15:0] value;
        logic [23:0] at_strobe [16];
        logic [23:0] start    [16];
        logic [23:0] expected;
        longint      product;
        longint      sum;
        int          error_previous;
        int          level_previous;
        int          level;
        int          magnitude;
        int          newest;
        int          limit;
        int          y;
        int          d;
        int          e;

        // Fill the sample line
        trx_write(part, TRX_MU, MU_FFE_STEP);
        trx_write(part, TRX_SYMBOL_CYCLES, 16'h0);
        afe_source(part, SOURCE_ACTIVATION, 0);
        limit = afe_strobes(part) + FFE_FILL_SYMBOLS;
        afe_strobe_limit(part, limit);
        rx_samples[part].delete();
        rx_recording[part] = 1;
        start_partition(part, CONTROL_ENABLE | CONTROL_ADAPT_FFE);
        wait_strobe_limit(part, limit);
        check(rx_samples[part].size() == FFE_FILL_SYMBOLS,
              $sformatf("%s took %0d samples, expected %0d", part_name(part), rx_samples[part].size(), FFE_FILL_SYMBOLS));

        // Snapshot with the strobes held
        for (int k = 0; k < 16; k++) begin
            coef_read(part, MEMORY_FFE, k, word);
            check(word[7:0] == 8'h0, $sformatf("%s FFE word %0d reads %h, low byte set", part_name(part), k, word));
            at_strobe[k] = word[31:8];
            start[k]     = word[31:8];
        end
        trx_read(part, TRX_LAST_ERROR, value);
        error_previous = int'(signed'(value));
        trx_read(part, TRX_ERROR_LEVEL, value);
        level_previous = int'(value);
        trx_read(part, TRX_SYMBOL_CYCLES, value);
        check(value == 16'd95, $sformatf("%s SYMBOL_CYCLES %0d, not 95", part_name(part), value));

        // c_1 written whole, then its high half alone
        coef_write(part, MEMORY_FFE, 1, 32'h0003_5A00);
        trx_read(part, TRX_COEF_LOW, value);
        check(value == 16'h5A00, $sformatf("%s FFE word 1 low half reads %h after a write of 5A00", part_name(part), value));
        trx_write(part, TRX_COEF_HIGH, 16'hFFFD);
        start[1] = 24'hFFFD5A;

        // One symbol
        afe_strobe_limit(part, limit + 1);
        wait_strobe_limit(part, limit + 1);
        rx_recording[part] = 0;
        newest = rx_samples[part].size() - 1;
        if (newest != FFE_FILL_SYMBOLS) begin
            fail($sformatf("%s took %0d samples in the checked symbol", part_name(part), newest + 1 - FFE_FILL_SYMBOLS));
            return;
        end

        for (int k = 0; k < 16; k++) begin
            product  = longint'(error_previous) * sample_value(rx_samples[part][newest - 1 - k]);
            expected = start[k] - 24'(product >>> MU_FFE_STEP[4:0]);
            coef_read(part, MEMORY_FFE, k, word);
            check(word == {expected, 8'h00},
                  $sformatf("%s FFE c_%0d is %h after one update from %h with e %0d, expected %h", part_name(part), k, word[31:8],
                            start[k], error_previous, expected));
        end

        // Error and level of the checked symbol
        sum = 0;
        for (int k = 0; k < 16; k++)
            sum += longint'(signed'(at_strobe[k][23:8])) * sample_value(rx_samples[part][newest - k]);
        y = saturate(int'(sum >>> 12), 16);
        d = slice_level(y);
        e = saturate(y - 256 * d, 16);
        trx_read(part, TRX_LAST_ERROR, value);
        check(int'(signed'(value)) == e, $sformatf("%s LAST_ERROR %0d, expected %0d (y %0d)", part_name(part), int'(signed'(value)), e, y));
        magnitude = (e < 0) ? -e : e;
        level     = level_previous + ((magnitude - level_previous) >>> 6);
        trx_read(part, TRX_ERROR_LEVEL, value);
        check(int'(value) == level, $sformatf("%s ERROR_LEVEL %0d after %0d with |e| %0d, expected %0d", part_name(part), value,
                                              level_previous, magnitude, level));
        afe_strobe_limit(part, 0);
    endtask

    // Host slot edge. A coefficient write is raised at a host edge of fixed
    // phase to the core clock, and the partition's one strobe follows it by
    // a swept number of cycles. A write served ahead of the strobe is adapted
    // by that symbol's pass; one that meets the strobe or its pass waits for
    // the host slot and reads back as written. The partitions of one region
    // sit behind the same bus, so the offset at which the outcome changes
    // must be the same for both.
    localparam int SLOT_SWEEP    = 96;
    localparam int SLOT_IDLE     = 1 << 30;
    localparam int SLOT_WORD [3] = '{3, 2, 1};

    realtime core_edge_time;

    always @(posedge clk_core)
        core_edge_time = $realtime;

    // The request then crosses in the same core cycle on every trial
    task automatic host_edge_in_phase();
        do
            host_edge();
        while ($realtime - core_edge_time < 1.5 || $realtime - core_edge_time > 4.5);
    endtask

    task automatic slot_trial(input int part, input int memory, input int word, input int offset,
                              output int exact);
        logic [31:0] data;
        logic [31:0] read_back;
        int          strobes;

        // The low six bits of a feedback word hold a decision, which a zero
        // would keep out of that word's update
        data = 32'h0003_001F;
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(memory), 8'(word)});
        trx_write(part, TRX_COEF_LOW, data[15:0]);
        strobes = afe_strobes(part);
        host_edge_in_phase();
        afe_strobe_limit(part, strobes + 1);
        tick_countdown = offset + 1;
        host_raise_now = 1;
        trx_write(part, TRX_COEF_HIGH, data[31:16]);
        while (afe_strobes(part) <= strobes)
            wait_core(4);
        wait_core(120);
        coef_read(part, memory, word, read_back);
        exact = ((read_back & word_mask(memory)) == (data & word_mask(memory))) ? 1 : 0;
    endtask

    task automatic check_slot_edge(input int first, input int second, input int memory, input int word);
        int low;
        int high;
        int exact;
        int twin_low;
        int twin_high;
        string outcome [2];

        outcome = '{"adapted", "as written"};
        low  = 0;
        high = SLOT_SWEEP;
        slot_trial(first, memory, word, low, exact);
        check(exact != 0, $sformatf("%s memory %0d word %0d: write raised just ahead of the strobe was adapted",
                                    part_name(first), memory, word));
        slot_trial(first, memory, word, high, exact);
        check(exact == 0, $sformatf("%s memory %0d word %0d: write served %0d cycles ahead of the strobe not adapted",
                                    part_name(first), memory, word, SLOT_SWEEP));
        while (high - low > 1) begin
            int middle;
            middle = (low + high) / 2;
            slot_trial(first, memory, word, middle, exact);
            if (exact != 0)
                low = middle;
            else
                high = middle;
        end

        slot_trial(second, memory, word, low, twin_low);
        slot_trial(second, memory, word, high, twin_high);
        $display("%s and %s memory %0d: write adapted from a strobe offset of %0d cycles", part_name(first),
                 part_name(second), memory, high);
        check(twin_low != 0 && twin_high == 0,
              $sformatf("%s memory %0d word %0d: at strobe offsets %0d and %0d the write reads back %s and %s, unlike %s",
                        part_name(second), memory, word, low, high, outcome[twin_low], outcome[twin_high],
                        part_name(first)));
    endtask

    task automatic run_coef_access();
        logic [31:0] word;
        logic [31:0] previous;
        logic [15:0] value;

        for (int p = 0; p < 4; p++)
            trx_write(p, TRX_MU, (p == PART_N0 || p == PART_C0) ? MU_DATA_CHECK : MU_ACTIVATION_CHECK);
        afe_source(PART_N0, SOURCE_DATA, 0);
        afe_source(PART_C0, SOURCE_DATA, 0);
        afe_source(PART_N1, SOURCE_ACTIVATION, 0);
        afe_source(PART_C1, SOURCE_ACTIVATION, 0);
        start_partition(PART_N0, CONTROL_DATA_TRAFFIC);
        start_partition(PART_C0, CONTROL_DATA_TRAFFIC);
        start_partition(PART_N1, CONTROL_ACTIVATION | CONTROL_ADAPT_FFE);
        start_partition(PART_C1, CONTROL_ACTIVATION | CONTROL_ADAPT_FFE);
        wait_symbols(200);

        for (int p = 0; p < 4; p++) begin
            // Echo taps in use, near the half-word boundary from both sides
            check_adapting_write(p, MEMORY_ECHO, 3, 32'h0000_FFF8);
            check_adapting_write(p, MEMORY_ECHO, 47, 32'hFFFF_0010);
            check_adapting_write(p, MEMORY_ECHO, 89, 32'h0012_3456);
            check_exact_write(p, MEMORY_ECHO, 200, 32'h89AB_CDEF, 32'h89AB_CDEF);

            // Feedback filter: DFE words adapt, precoder words do not
            check_adapting_write(p, MEMORY_FEEDBACK, 2, 32'h0000_FFC0);
            check_adapting_write(p, MEMORY_FEEDBACK, 40, 32'hFFFF_0040);
            check_exact_write(p, MEMORY_FEEDBACK, 127 + precoder_taps[p], 32'h1357_9BDF, 32'h1357_9BDF);
            check_exact_write(p, MEMORY_FEEDBACK, 240, 32'h2468_ACE0, 32'h2468_ACE0);

            // FFE words hold {c_k, 8'h00}; words past 15 do not exist
            check_adapting_write(p, MEMORY_FFE, 5, 32'h0000_FF00);
            check_adapting_write(p, MEMORY_FFE, 15, 32'hFFFF_0100);
            check_exact_write(p, MEMORY_FFE, 16, 32'h1234_5678, 32'h0);

            // Repeated reads of one adapting tap never jump by a half word
            coef_read(p, MEMORY_ECHO, 3, previous);
            for (int i = 0; i < 6; i++) begin
                longint step;
                coef_read(p, MEMORY_ECHO, 3, word);
                step = longint'(signed'(word)) - longint'(signed'(previous));
                if (step < 0)
                    step = -step;
                check(step < 32'h8000, $sformatf("%s echo tap 3 read %h after %h", part_name(p), word, previous));
                previous = word;
            end
        end

        // Refused during BIST
        top_write(TOP_MBIST, 32'h1);
        do
            top_read(TOP_MBIST, word);
        while ((word & 32'h6) == 0);
        check_refusal(PART_N0);
        check_refusal(PART_C1);
        wait_bist(word);
        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_STATUS, value);
            if (p == PART_N0 || p == PART_C1) begin
                trx_write(p, TRX_STATUS, STATUS_REFUSED);
                trx_read(p, TRX_STATUS, value);
                check((value & STATUS_REFUSED) == 0, $sformatf("%s STATUS %h refused flag not cleared", part_name(p), value));
            end
        end

        for (int p = 0; p < 4; p++)
            check_ffe_step(p);

        // Edge of the host slot, twin against twin
        for (int p = 0; p < 4; p++)
            trx_write(p, TRX_CONTROL, CONTROL_ACTIVATION | CONTROL_ADAPT_FFE);
        tick_fixed     = 1;
        tick_interval  = SLOT_IDLE;
        tick_countdown = SLOT_IDLE;
        for (int p = 0; p < 4; p++)
            afe_strobe_limit(p, afe_strobes(p));
        foreach (SLOT_WORD[m]) begin
            check_slot_edge(PART_N1, PART_C1, m, SLOT_WORD[m]);
            check_slot_edge(PART_N0, PART_C0, m, SLOT_WORD[m]);
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: bist
    // -------------------------------------------------------------------------

    task automatic run_bist();
        logic [31:0] word;
        logic [15:0] value;
        int          nonzero;

        start_data_traffic();
        wait_symbols(50);
        wait_core(37);

        top_write(TOP_MBIST, 32'h1);
        top_read(TOP_MBIST, word);
        check(word[0] == 1'b0, $sformatf("MBIST start bit reads back set (%h)", word));
        while ((word & 32'h6) == 0)
            top_read(TOP_MBIST, word);
        check((word & 32'h2) != 0, $sformatf("MBIST %h done without being seen busy", word));
        for (int p = 0; p < 4; p++)
            check_refusal(p);

        wait_bist(word);
        $display("[%0t] MBIST %h", $time, word);
        check(word[1] == 1'b0, $sformatf("MBIST %h still busy when done", word));
        check(word[3] == 1'b0, $sformatf("MBIST %h reports a failure", word));
        check(word[11:4] == 8'h0, $sformatf("MBIST engines failed: %b (n0 n1 c0 c1 jb0..jb3 from bit 4)", word[11:4]));

        for (int p = 0; p < 4; p++) begin
            trx_read(p, TRX_CONTROL, value);
            check((value & CONTROL_ENABLE) == 0, $sformatf("%s CONTROL %h, not idle after BIST", part_name(p), value));
            trx_read(p, TRX_STATUS, value);
            check((value & (STATUS_BIST_BUSY | STATUS_CLEAR_BUSY)) == 0,
                  $sformatf("%s STATUS %h after BIST", part_name(p), value));
            coef_read(p, MEMORY_FEEDBACK, 128, word);
            check(word == 32'h0, $sformatf("%s precoder word 128 %h, not cleared after BIST", part_name(p), word));
            check_exact_write(p, MEMORY_ECHO, 11, 32'hC3A5_5A3C, 32'hC3A5_5A3C);
            check_exact_write(p, MEMORY_FEEDBACK, 255, 32'h0F0F_F0F0, 32'h0F0F_F0F0);
        end
        for (int d = 0; d < 4; d++) begin
            top_read(TOP_JB_STATUS + 12'(d), word);
            check(word[8:0] == 9'h0, $sformatf("JB_STATUS[%0d] %h, jitter buffer not cleared after BIST", d, word));
        end

        // Activation starts again
        for (int p = 0; p < 4; p++)
            afe_source(p, SOURCE_ACTIVATION, 0);
        for (int p = 0; p < 4; p++)
            start_partition(p, CONTROL_ACTIVATION);
        nonzero = 0;
        repeat (30) begin
            wait_symbols(1);
            if (afe_tx_data[PART_N1] != 12'h0)
                nonzero++;
        end
        check(nonzero > 0, "n1 does not transmit after BIST");
    endtask

    // -------------------------------------------------------------------------
    // Run: jitter
    // -------------------------------------------------------------------------

    task automatic run_jitter(input int aligned = 0, input int frames_off = 1);
        logic [31:0] status0;
        logic [31:0] status1;
        int          symbols;
        int          payload_mark;
        int          filler_mark;
        receiver_status_t status;

        if (aligned == 0) begin
            top_write(TOP_JB_START, 32'd4);
            start_data_traffic();
            wait_aligned(4'b0011, 4000);
        end
        wait_symbols(20);
        check_clean_payload(0, "before the jitter test");
        check_clean_payload(1, "before the jitter test");

        // c0 stops: it transmits direction 0 and receives direction 1
        receiver_check_payload(0, 0);
        receiver_check_payload(1, 0);
        afe_hold(PART_C0, 1, 0);
        symbols = 0;
        do begin
            wait_symbols(8);
            symbols += 8;
            top_read(TOP_JB_STATUS, status0);
            top_read(TOP_JB_STATUS + 12'd1, status1);
        end while ((status0[19:12] == 8'h0 || status1[27:20] == 8'h0) && symbols < 1500);
        $display("[%0t] JB_STATUS[0] %h, JB_STATUS[1] %h after %0d symbols", $time, status0, status1, symbols);
        check(status0[19:12] != 8'h0, $sformatf("JB_STATUS[0] %h: no overflow counted with c0 stopped", status0));
        check(status0[8:0] == 9'd256, $sformatf("JB_STATUS[0] %h: fill not 256 when it overflows", status0));
        check(status1[27:20] != 8'h0, $sformatf("JB_STATUS[1] %h: no underflow counted with c0 stopped", status1));
        check(status1[8:0] == 9'h0, $sformatf("JB_STATUS[1] %h: fill not zero when it underflows", status1));

        // n0 sends all ones once its buffer is empty
        wait_symbols(12);
        status       = receiver_status(1);
        payload_mark = status.payload_nibbles;
        filler_mark  = status.filler_nibbles;
        wait_symbols(100);
        status = receiver_status(1);
        check(status.payload_nibbles - payload_mark > 50,
              $sformatf("direction 1: only %0d payload nibbles while empty", status.payload_nibbles - payload_mark));
        check(status.filler_nibbles - filler_mark == status.payload_nibbles - payload_mark,
              $sformatf("direction 1: %0d of %0d payload nibbles all ones while its buffer is empty",
                        status.filler_nibbles - filler_mark, status.payload_nibbles - payload_mark));

        // Counts only rise or stay at 255
        begin
            logic [31:0] later0;
            logic [31:0] later1;
            top_read(TOP_JB_STATUS, later0);
            top_read(TOP_JB_STATUS + 12'd1, later1);
            check(later0[19:12] >= status0[19:12] && later0[19:12] != 8'h0,
                  $sformatf("JB_STATUS[0] overflows went from %0d to %0d", status0[19:12], later0[19:12]));
            check(later1[27:20] >= status1[27:20] && later1[27:20] != 8'h0,
                  $sformatf("JB_STATUS[1] underflows went from %0d to %0d", status1[27:20], later1[27:20]));
        end

        // Both directions carry payload again
        afe_hold(PART_C0, 0, 0);
        for (int d = 0; d < 2; d++) begin
            receiver_realign(d);
            receiver_check_payload(d, 1);
        end
        wait_aligned(4'b0011, 1500);
        wait_symbols(100);
        for (int d = 0; d < 2; d++) begin
            status = receiver_status(d);
            check(status.bad_nibbles == 0,
                  $sformatf("direction %0d: %0d payload nibbles differ after the buffers recovered", d, status.bad_nibbles));
            check(status.crc_errors == 0,
                  $sformatf("direction %0d: %0d regenerated frames with a bad CRC", d, status.crc_errors));
        end

        if (frames_off != 0)
            check_frames_off();
    endtask

    // Frames off: buffers emptied, all-ones nibbles on the line
    task automatic check_frames_off();
        logic [31:0] status;
        for (int d = 0; d < 4; d++)
            receiver_check_payload(d, 0);
        top_write(TOP_CONTROL, 32'h1);
        wait_symbols(40);
        for (int d = 0; d < 4; d++) begin
            top_read(TOP_JB_STATUS + 12'(d), status);
            check(status[8:0] == 9'h0, $sformatf("JB_STATUS[%0d] %h with frame_enable 0, buffer not emptied", d, status));
        end
        begin
            int ones;
            ones = 0;
            for (int i = 1; i <= 32; i++)
                if (u_receiver_d0.nibbles[(u_receiver_d0.nibble_count - i) & 4095] == 4'hF)
                    ones++;
            check(ones == 32, $sformatf("direction 0: %0d of the last 32 nibbles all ones with frame_enable 0", ones));
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: traffic, sticky sync-loss flag
    // -------------------------------------------------------------------------

    logic [7:0] sync_loss_count    [4];
    logic       sync_lost_expected [4];

    initial
        for (int d = 0; d < 4; d++) begin
            sync_loss_count[d]    = 8'h0;
            sync_lost_expected[d] = 1'b0;
        end

    // Every read holds the flag to the loss count: a count that moved since
    // the last read sets the expected flag, and only a clear or a core reset
    // takes it down again
    task automatic read_frame_status(input int direction, output logic [31:0] word);
        top_read(TOP_FRAME_STATUS + 12'(direction), word);
        if (word[15:8] != sync_loss_count[direction]) begin
            sync_loss_count[direction]    = word[15:8];
            sync_lost_expected[direction] = 1'b1;
        end
        check(word[1] == sync_lost_expected[direction],
              $sformatf("FRAME_STATUS[%0d] %h: sync_lost %0d, expected %0d", direction, word, word[1],
                        sync_lost_expected[direction]));
    endtask

    task automatic read_all_frame_status(output logic [31:0] words [4]);
        for (int d = 0; d < 4; d++)
            read_frame_status(d, words[d]);
    endtask

    // Only a direction out of sync on a cut line is cleared, so that no loss
    // can fall between the read before the write and the write itself. The
    // other bits are ones, to show that the write changes no other field.
    task automatic clear_sync_lost(input int direction);
        top_write(TOP_FRAME_STATUS + 12'(direction), 32'hFFFF_FFFF);
        sync_lost_expected[direction] = 1'b0;
    endtask

    // Counts start from zero in this run
    task automatic wait_sync_loss(input int direction, input int symbol_limit, output logic [31:0] word);
        logic [31:0] words [4];
        int          symbols;
        symbols = 0;
        do begin
            wait_symbols(8);
            symbols += 8;
            read_all_frame_status(words);
        end while (words[direction][15:8] == 8'h0 && symbols < symbol_limit);
        word = words[direction];
        $display("[%0t] FRAME_STATUS[%0d] %h after %0d symbols", $time, direction, word, symbols);
        check(word[15:8] == 8'd1 && word[0] == 1'b0,
              $sformatf("FRAME_STATUS[%0d] %h: sync not lost once within %0d symbols of the line cut", direction,
                        word, symbol_limit));
    endtask

    // Acknowledge from the raise of the request, in core cycles
    task automatic timed_top_write(input logic [11:0] register, input logic [31:0] data, output longint cycles);
        logic [31:0] unused;
        longint      raised;
        int          ok;
        host_edge();
        host_raise_now = 1;
        raised = cycle;
        host_access(1'b1, {4'h0, register}, data, unused, ok);
        cycles = host_ack_cycle - raised;
    endtask

    // Direction 2 takes no nibble while n1 retrains, so its frame position
    // stands still. n1 returns to data mode on a cut line ahead of the jitter
    // test, so that direction 2 loses sync soon after directions 0 and 3.
    task automatic cut_line_n1();
        receiver_check_payload(2, 0);
        afe_source(PART_N1, SOURCE_SILENT, 0);
        trx_write(PART_N1, TRX_CONTROL, CONTROL_ENABLE | CONTROL_DATA_MODE);
    endtask

    // Three flags are set, one for each way to clear them: a northeast write,
    // a southwest write and the core reset. Directions 0 and 3 found sync
    // within two symbols of each other, so with lines n0 and c1 cut together
    // they lose it together, and direction 2 about 250 symbols later.
    // Direction 1 keeps its line and its sync throughout.
    task automatic check_sync_lost_flag();
        logic [31:0] words [4];
        logic [31:0] lost  [4];
        longint      plain;
        longint      northeast;
        longint      plain_total;
        longint      northeast_total;
        longint      release_cycle;

        // No flag set by traffic
        read_all_frame_status(words);
        for (int d = 0; d < 4; d++)
            check(words[d][0] == 1'b1 && words[d][15:8] == 8'h0,
                  $sformatf("FRAME_STATUS[%0d] %h before the line cuts", d, words[d]));

        receiver_check_payload(0, 0);
        receiver_check_payload(3, 0);
        afe_source(PART_N0, SOURCE_SILENT, 0);
        afe_source(PART_C1, SOURCE_SILENT, 0);

        wait_sync_loss(0, 2 * FRAME_NIBBLES + 64, lost[0]);
        wait_sync_loss(3, 64, lost[3]);

        // Direction 0 is out of sync, so its word holds still. A write of
        // FRAME_STATUS[0] is served in the northeast stage and acknowledged
        // later than a plain top register write.
        plain_total     = 0;
        northeast_total = 0;
        for (int k = 0; k < 4; k++) begin
            timed_top_write(TOP_JB_START, 32'd4, plain);
            timed_top_write(TOP_FRAME_STATUS, 32'hFFFF_FFFD, northeast);
            check(northeast >= plain, $sformatf("FRAME_STATUS[0] write acknowledged after %0d cycles, JB_START after %0d",
                                                northeast, plain));
            plain_total     += plain;
            northeast_total += northeast;
        end
        $display("[%0t] writes acknowledged after %0d cycles (JB_START) and %0d (FRAME_STATUS[0]) in four", $time,
                 plain_total, northeast_total);
        check(northeast_total > plain_total, "FRAME_STATUS[0] writes acknowledged no later than plain top register writes");

        // Clear of direction 1 alone
        top_write(TOP_FRAME_STATUS + 12'd1, 32'hFFFF_FFFF);
        read_all_frame_status(words);
        check(words[0] == lost[0], $sformatf("FRAME_STATUS[0] %h after writes without bit 1, was %h", words[0], lost[0]));

        clear_sync_lost(0);
        read_all_frame_status(words);
        check(words[0] == (lost[0] & ~32'h2), $sformatf("FRAME_STATUS[0] %h after its clear, was %h", words[0], lost[0]));

        wait_sync_loss(2, FRAME_NIBBLES, lost[2]);
        top_write(TOP_FRAME_STATUS + 12'd2, 32'hFFFF_FFFD);
        top_write(TOP_FRAME_STATUS + 12'd3, 32'hFFFF_FFFD);
        read_all_frame_status(words);
        check(words[2] == lost[2], $sformatf("FRAME_STATUS[2] %h after a write without bit 1, was %h", words[2], lost[2]));
        check(words[3] == lost[3], $sformatf("FRAME_STATUS[3] %h after a write without bit 1, was %h", words[3], lost[3]));

        // Host reset in mid-traffic. The write in flight leaves bit 1 at 0, so
        // the word is the same whether or not it was performed.
        host_reset_pulse(100.0, 1'b1, {4'h0, TOP_FRAME_STATUS + 12'd2}, 32'hFFFF_FFFD);
        first_access_read({4'h0, TOP_FRAME_STATUS + 12'd2}, lost[2], "FRAME_STATUS[2]");
        read_all_frame_status(words);

        clear_sync_lost(2);
        read_all_frame_status(words);
        check(words[2] == (lost[2] & ~32'h2), $sformatf("FRAME_STATUS[2] %h after its clear, was %h", words[2], lost[2]));
        check(words[3] == lost[3], $sformatf("FRAME_STATUS[3] %h after a clear of FRAME_STATUS[2], was %h", words[3], lost[3]));
        check(words[1][0] == 1'b1 && words[1][15:8] == 8'h0,
              $sformatf("FRAME_STATUS[1] %h: direction 1 lost sync with its line in place", words[1]));

        // The flag of direction 3 stays set with frame_enable 0
        check_frames_off();
        read_all_frame_status(words);

        // Core reset in mid-traffic
        host_edge();
        core_reset_pulse(release_cycle);
        first_access_read({4'h0, TOP_FRAME_STATUS + 12'd3}, 32'h0, "FRAME_STATUS[3]");
        check(host_ack_cycle >= release_cycle + 256,
              $sformatf("first access served %0d cycles after the core reset, inside the clear pass",
                        host_ack_cycle - release_cycle));
        for (int d = 0; d < 4; d++) begin
            sync_loss_count[d]    = 8'h0;
            sync_lost_expected[d] = 1'b0;
        end
        read_all_frame_status(words);
        for (int d = 0; d < 4; d++)
            check(words[d] == 32'h0, $sformatf("FRAME_STATUS[%0d] %h after the core reset", d, words[d]));
        check(quiet_violations == 0, "ports active during the clear pass");
    endtask

    // -------------------------------------------------------------------------
    // Run: frame_errors
    // -------------------------------------------------------------------------

    localparam int ERRORS_START = 2792;

    // Frames are switched on this many cycles after the strobe whose
    // decoded nibble is the first half of c1's first sync word, so that the
    // second half is the first nibble that direction 3 takes
    localparam int SPLIT_SYNC_WAIT  = 80;
    localparam int SPLIT_SYNC_CHECK = LINE_FRAME_START + FRAME_NIBBLES + 33 + 64;

    task automatic run_frame_errors();
        logic [31:0] word;
        logic [31:0] upstream;
        realtime     error_seen;
        realtime     error_before;
        realtime     last_poll;
        int          symbols;
        int          lost;
        int          first_flag;
        int          expected_frame;
        int          split_checked;

        // Line n0 starts 100 symbols ahead of its second frame, the last
        // before the frame with the wrong CRC
        u_receiver_d0.configure("d0 on c0", 1, "tests/cases/payload_0_errors.hex");
        afe_source(PART_N0, SOURCE_ERRORS, ERRORS_START);
        afe_source(PART_C0, SOURCE_DATA, 0);
        afe_source(PART_C1, SOURCE_DATA, 0);
        for (int d = 0; d < 4; d++)
            receiver_restart(d, 1);

        // Frames on within c1's first sync word. Pair 1 is only there for
        // this, so n1 stays off.
        top_write(TOP_CONTROL, 32'h1);
        start_partition(PART_C1, CONTROL_DATA_TRAFFIC);
        while (afe_strobes(PART_C1) < LINE_FRAME_START + 33)
            wait_core(4);
        wait_core(SPLIT_SYNC_WAIT);
        top_write(TOP_CONTROL, 32'h3);
        start_partition(PART_N0, CONTROL_DATA_TRAFFIC);
        start_partition(PART_C0, CONTROL_DATA_TRAFFIC);
        clear_enable_underrun(PART_N0);
        clear_enable_underrun(PART_C0);
        trx_write(PART_C1, TRX_STATUS, STATUS_UNDERRUN);

        // First CRC error, bracketed by two polls
        error_seen    = 0;
        error_before  = 0;
        last_poll     = $realtime;
        symbols       = 0;
        split_checked = 0;
        do begin
            wait_symbols(8);
            symbols += 8;
            if (trace != 0 && symbols % 512 == 0)
                report_progress();
            if (split_checked == 0 && afe_strobes(PART_C1) >= SPLIT_SYNC_CHECK) begin
                split_checked = 1;
                top_read(TOP_FRAME_STATUS + 12'd3, upstream);
                check(upstream[0] == 1'b0,
                      $sformatf("FRAME_STATUS[3] %h: in sync one frame after a sync word split by frame_enable", upstream));
            end
            last_poll = $realtime;
            top_read(TOP_FRAME_STATUS, word);
            if (word[31:16] != 16'h0) begin
                error_seen = $realtime;
            end else begin
                error_before = $realtime;
            end
        end while (error_seen == 0 && symbols < 6500);
        check(error_seen != 0, "no CRC error counted on line n0");
        check(word[0] == 1'b1, $sformatf("FRAME_STATUS[0] %h out of sync at the CRC error", word));
        $display("[%0t] FRAME_STATUS[0] %h", $time, word);

        check(split_checked != 0, "FRAME_STATUS[3] not read between c1's second and third sync words");

        // Line c0 cut for good, so that direction 1 loses sync once
        afe_source(PART_C0, SOURCE_SILENT, 0);

        // Sync lost after the line cut, then regained
        lost    = 0;
        symbols = 0;
        do begin
            wait_symbols(32);
            symbols += 32;

            // Frame 0 of line c1 carries 18 false sync words, more than the
            // 16 candidates, so the second true one opens none and direction
            // 3 is in sync from the fourth
            if (split_checked == 1 && afe_strobes(PART_C1) >= SPLIT_SYNC_CHECK + 2 * FRAME_NIBBLES) begin
                split_checked = 2;
                top_read(TOP_FRAME_STATUS + 12'd3, upstream);
                check(upstream[0] == 1'b1 && upstream[15:8] == 8'h0,
                      $sformatf("FRAME_STATUS[3] %h: not in sync by c1's fourth sync word", upstream));
            end
            top_read(TOP_FRAME_STATUS + 12'd1, upstream);
            top_read(TOP_FRAME_STATUS, word);
            if (word[15:8] != 8'h0)
                lost = 1;
        end while (!(lost != 0 && word[0] == 1'b1 && upstream[0] == 1'b0) && symbols < 10000
                   && afe_exhausted(PART_N0) == 0);
        $display("[%0t] FRAME_STATUS[0] %h, FRAME_STATUS[1] %h", $time, word, upstream);
        check(split_checked == 2, "FRAME_STATUS[3] not read after c1's fourth sync word");
        check(word[15:8] == 8'd1, $sformatf("FRAME_STATUS[0] %h: sync not lost exactly once after the line cut", word));
        check(word[0] == 1'b1, $sformatf("FRAME_STATUS[0] %h: sync not regained", word));
        check(upstream[15:8] == 8'd1 && upstream[0] == 1'b0,
              $sformatf("FRAME_STATUS[1] %h: sync not lost exactly once with line c0 cut", upstream));

        // Section error flag in the first regenerated frame that c0 starts
        // after the error. Frames reach the line about six symbols after the
        // regenerator starts them, so one that starts close to the error may
        // go out either way.
        first_flag     = -1;
        expected_frame = -1;
        foreach (u_receiver_d0.frame_flags[i]) begin
            if (u_receiver_d0.frame_flags[i] != 0 && first_flag < 0)
                first_flag = i;
            if (u_receiver_d0.frame_flag_starts[i] > error_before && expected_frame < 0)
                expected_frame = i;
        end
        if (expected_frame < 0) begin
            fail("no whole regenerated frame on c0 after the CRC error");
        end else begin
            int either;
            either = (u_receiver_d0.frame_flag_starts[expected_frame] < error_seen + 8 * 98 * core_period) ? 1 : 0;
            if (first_flag < 0)
                fail("section error flag never set in a regenerated frame");
            else if (!(first_flag == expected_frame || (either != 0 && first_flag == expected_frame + 1)))
                fail($sformatf("section error flag first in regenerated frame %0d, expected frame %0d", first_flag,
                               expected_frame));
        end

        check(u_receiver_d0.crc_errors == 0, "regenerated frames on c0 with a bad CRC");
        check(u_receiver_d0.sync_losses == 0, "regenerated frame sync lost on c0");
    endtask

    // -------------------------------------------------------------------------
    // Run: pair_retrain
    // -------------------------------------------------------------------------

    task automatic count_phase_updates(input int symbols, output real per_symbol);
        int updates;
        int strobes;
        updates = phase_updates;
        strobes = afe_strobes(PART_N0);
        longest_phase_gap = 0;
        wait_symbols(symbols);
        per_symbol = real'(phase_updates - updates) / real'(afe_strobes(PART_N0) - strobes);
    endtask

    task automatic run_pair_retrain(input int aligned = 0);
        logic [15:0] value;
        logic [31:0] phase_before;
        logic [31:0] phase_after;
        real         per_symbol;
        int          symbols;
        int          compared_before;
        int          strobes_before;

        if (aligned == 0) begin
            top_write(TOP_JB_START, 32'd4);
            start_data_traffic();
            wait_aligned(4'b0011, 3400);
        end
        wait_symbols(20);
        count_phase_updates(40, per_symbol);
        $display("[%0t] %0.2f phase updates a symbol with both pairs", $time, per_symbol);
        check(per_symbol > 1.9 && per_symbol < 2.1,
              $sformatf("%0.2f phase updates a symbol with both network partitions in data mode", per_symbol));

        // Read-back of unused words in data mode
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 6; i++) begin
                logic [31:0] pattern;
                pattern = {8'(16 * p + i), 8'hA5, 8'(i * 37), 8'h3C} ^ {32{i[0]}};
                check_exact_write(p, MEMORY_ECHO, 200 + i, pattern, pattern);
                check_exact_write(p, MEMORY_FEEDBACK, 240 + i, pattern, pattern);
                check_exact_write(p, MEMORY_FFE, 16 + i, pattern, 32'h0);
            end

        // Line n1 cut, then back in activation
        compared_before = receiver_status(0).compared_nibbles;
        strobes_before  = afe_strobes(PART_C0);
        afe_source(PART_N1, SOURCE_SILENT, 0);
        symbols = 0;
        do begin
            wait_symbols(4);
            symbols += 4;
            trx_read(PART_N1, TRX_STATUS, value);
        end while ((value & STATUS_LOCK) != 0 && symbols < 400);
        check((value & STATUS_LOCK) == 0, $sformatf("n1 STATUS %h still in lock with its line cut", value));
        wait_symbols(4);
        count_phase_updates(40, per_symbol);
        $display("[%0t] %0.2f phase updates a symbol with pair 1 cut", $time, per_symbol);
        check(per_symbol > 0.95 && per_symbol < 1.05,
              $sformatf("%0.2f phase updates a symbol with pair 0 alone", per_symbol));

        trx_write(PART_N1, TRX_CONTROL, CONTROL_ACTIVATION);
        afe_source(PART_N1, SOURCE_ACTIVATION, 0);
        count_phase_updates(200, per_symbol);
        $display("[%0t] %0.2f phase updates a symbol while n1 trains", $time, per_symbol);
        check(per_symbol > 0.95 && per_symbol < 1.05,
              $sformatf("%0.2f phase updates a symbol while n1 retrains", per_symbol));
        check(longest_phase_gap < 200, $sformatf("phase updates %0d cycles apart while n1 retrains", longest_phase_gap));
        check(phase_step_errors == 0, "phase steps beyond the limit");
        for (int d = 0; d < 2; d++)
            check_clean_payload(d, "while pair 1 retrains");
        check(receiver_status(0).compared_nibbles - compared_before > (afe_strobes(PART_C0) - strobes_before) * 9 / 10,
              $sformatf("direction 0: %0d payload nibbles in %0d symbols while pair 1 retrains",
                        receiver_status(0).compared_nibbles - compared_before, afe_strobes(PART_C0) - strobes_before));

        // Step limits of zero and one
        top_write(TOP_LOOP_GAIN, 32'h0000_0063);
        wait_core(16);
        phase_step_limit = 0;
        phase_step_slack = 0;
        wait_symbols(1);
        top_read(TOP_LOOP_PHASE, phase_before);
        count_phase_updates(20, per_symbol);
        top_read(TOP_LOOP_PHASE, phase_after);
        check(per_symbol > 0.5, $sformatf("%0.2f phase updates a symbol with a step limit of zero", per_symbol));
        check(phase_after == phase_before,
              $sformatf("LOOP_PHASE moved from %h to %h with a step limit of zero", phase_before, phase_after));

        top_write(TOP_LOOP_GAIN, 32'h0001_0063);
        wait_core(16);
        phase_step_limit = 1;
        wait_symbols(20);
        top_write(TOP_LOOP_GAIN, 32'h0020_0063);
        wait_symbols(1);
        phase_step_limit = 32;
        phase_step_slack = 1;
        check(phase_step_errors == 0, "phase steps beyond a reduced limit");
    endtask

    // -------------------------------------------------------------------------
    // Run: host_withdraw
    // -------------------------------------------------------------------------

    task automatic run_host_withdraw();
        logic [31:0] word;
        logic [31:0] previous;
        logic [15:0] value;
        logic [15:0] threshold;
        int          acknowledged;

        start_data_traffic();
        wait_symbols(20);

        // No partition is in lock yet, so the loop runs on its local tick
        // with a zero frequency term
        top_read(TOP_LOOP_FREQ, word);
        check(word == 32'h0, $sformatf("LOOP_FREQ %h with no usable timing error", word));
        top_read(TOP_LOOP_PHASE, word);
        check(word == 32'h0, $sformatf("LOOP_PHASE %h with no usable timing error", word));
        for (int i = 1; i < phase_edges.size(); i++)
            check(phase_edges[i] - phase_edges[i - 1] == 98,
                  $sformatf("local phase ticks %0d cycles apart", phase_edges[i] - phase_edges[i - 1]));

        // Withdrawn write, then at once a coefficient write
        for (int k = 1; k <= 8; k++) begin
            top_read(TOP_JB_START, previous);
            host_busy = 1;
            host_edge();
            host_we    = 1'b1;
            host_addr  = {4'h0, TOP_JB_START};
            host_wdata = 32'h40 + 32'(k);
            host_req   = 1'b1;
            acknowledged = 0;
            repeat (k) begin
                host_edge();
                if (host_ack)
                    acknowledged = 1;
            end
            host_req  = 1'b0;
            host_busy = 0;
            coef_write(PART_N0, MEMORY_FEEDBACK, 240 + k, 32'hC0DE_0000 + 32'(k));
            coef_read(PART_N0, MEMORY_FEEDBACK, 240 + k, word);
            check(word == 32'hC0DE_0000 + 32'(k),
                  $sformatf("coefficient written after a withdrawn request (%0d cycles) reads %h", k, word));
            top_read(TOP_JB_START, word);
            if (k >= 2)
                check(word == 32'h40 + 32'(k),
                      $sformatf("request withdrawn after %0d cycles: JB_START %h, expected it performed", k, word));
            else
                check(word == previous || word == 32'h40 + 32'(k),
                      $sformatf("request withdrawn after one cycle: JB_START %h", word));
        end

        // Withdrawn read with the bus left idle: its acknowledge is never shown
        for (int k = 1; k <= 6; k++) begin
            host_busy = 1;
            host_edge();
            host_we    = 1'b0;
            host_addr  = trx_address(PART_C0, TRX_COEF_LOW);
            host_req   = 1'b1;
            repeat (k)
                host_edge();
            host_req = 1'b0;
            repeat (60) begin
                host_edge();
            end
            host_busy = 0;
            top_read(TOP_ID, word);
            check(word == TOP_ID_VALUE, $sformatf("top ID %h after a withdrawn read", word));
        end

        // Host reset just before the core takes a write
        trx_write(PART_N0, TRX_LOCK_THRESHOLD, 16'h0033);
        threshold = 16'h0033;
        for (int k = 0; k < 24; k++) begin
            host_reset_pulse(2.0 + 3.7 * k, 1'b1, trx_address(PART_N0, TRX_LOCK_THRESHOLD), {16'h0, 16'h0200 + 16'(k)});
            trx_read(PART_N0, TRX_LOCK_THRESHOLD, value);
            check(value == threshold || value == 16'h0200 + 16'(k),
                  $sformatf("n0 LOCK_THRESHOLD %h after a host reset in its write of %h (was %h)", value,
                            16'h0200 + 16'(k), threshold));
            threshold = value;
            trx_read(PART_N0, TRX_MU, value);
            check(value == MU_TRAINING, $sformatf("n0 MU %h after a host reset", value));
        end
    endtask

    // -------------------------------------------------------------------------
    // Run: loop_steps
    // -------------------------------------------------------------------------

    // The network partitions receive a known sample sequence with no echo,
    // no adaptation, cleared memories, c_0 of 4.0 and c_1 of 2^-12. A lock
    // threshold above every error level makes each symbol give a timing
    // error, so the loop registers and each phase command can be followed bit
    // for bit. Timing errors stay within about 500 here, so kp is set low
    // enough for them to reach the step limit.
    localparam int LOOP_KP            = 6;
    localparam int LOOP_KI            = 8;
    localparam int LOOP_LIMIT         = 2;
    localparam int LOOP_BOUND         = LOOP_LIMIT * 4096;
    localparam int LOOP_GRAIN         = 2 * (1 << (12 - LOOP_KP));
    localparam int LOOP_BOTH_SYMBOLS  = 160;
    localparam int LOOP_ALONE_SYMBOLS = 24;
    localparam int LOOP_INTERVAL      = 98;
    localparam int LOOP_USABLE        = 200;
    localparam int LOOP_SPAN          = 2000;
    localparam int FFE_C0_Q12         = 16'h4000;
    localparam int FFE_C1_Q12         = 1;

    typedef struct {
        int x_last;
        int y_last;
        int d_last;
        int level;
        int error;
        int ted;
    } receive_model_t;

    typedef struct {
        int freq;
        int phase;
        int above_hits;
        int below_hits;
        int limited;
    } loop_model_t;

    int          loop_pattern [2][$];
    logic [31:0] loop_seed;

    function automatic int wrap24(input longint value);
        logic [23:0] low_bits;
        low_bits = value[23:0];
        return int'(signed'(low_bits));
    endfunction

    function automatic receive_model_t receive_model_reset();
        receive_model_t state;
        state = '{0, 0, 0, 16'h7FFF, 0, 0};
        return state;
    endfunction

    // FFE, modulo slicer, error level and timing error
    function automatic void receive_model_step(inout receive_model_t state, input int x);
        longint      z;
        int          y;
        int          d;
        int          magnitude;
        logic [15:0] ted;
        z = (longint'(FFE_C0_Q12) * longint'(x) + longint'(FFE_C1_Q12) * longint'(state.x_last)) >>> 12;
        y = wrap14(int'(z));
        d = 2 * (y >>> 9) + 1;
        state.error  = y - 256 * d;
        magnitude    = (state.error < 0) ? -state.error : state.error;
        state.level  = state.level + ((magnitude - state.level) >>> 6);
        ted          = 16'((y * state.d_last - state.y_last * d) >>> 5);
        state.ted    = int'(signed'(ted));
        state.x_last = x;
        state.y_last = y;
        state.d_last = d;
    endfunction

    // First sums beyond the step limit, above and below
    function automatic int loop_edge(input int halve, input int above);
        if (above != 0)
            return (halve != 0) ? 2 * LOOP_BOUND + 2 : LOOP_BOUND + 1;
        return (halve != 0) ? -2 * LOOP_BOUND - 1 : -LOOP_BOUND - 1;
    endfunction

    // The error counts in command steps, so the sum and the step are in phase
    // LSBs, 4,096 to a command step. A sum less than LOOP_GRAIN beyond an
    // edge counts as a hit on that edge. Returns the sum ahead of the division.
    function automatic int loop_model_update(inout loop_model_t state, input int error, input int halve);
        longint scaled;
        longint freq;
        longint sum;
        longint step;
        scaled = longint'(error) <<< 12;
        freq   = longint'(state.freq) + ((scaled >>> LOOP_KI) >>> halve);
        if (freq > 64'sd8388607)
            freq = 64'sd8388607;
        if (freq < -64'sd8388608)
            freq = -64'sd8388608;
        state.freq = int'(freq);
        sum  = (scaled >>> LOOP_KP) + longint'(state.freq >>> 8);
        step = (halve != 0) ? (sum >>> 1) : sum;
        if (step > LOOP_BOUND || step < -LOOP_BOUND)
            state.limited++;
        if (step > LOOP_BOUND)
            step = LOOP_BOUND;
        if (step < -LOOP_BOUND)
            step = -LOOP_BOUND;
        state.phase = wrap24(longint'(state.phase) + step);
        if (sum >= loop_edge(halve, 1) && sum < loop_edge(halve, 1) + LOOP_GRAIN)
            state.above_hits++;
        if (sum <= loop_edge(halve, 0) && sum > loop_edge(halve, 0) - LOOP_GRAIN)
            state.below_hits++;
        return int'(sum);
    endfunction

    function automatic int loop_random();
        loop_seed = loop_seed ^ (loop_seed << 13);
        loop_seed = loop_seed ^ (loop_seed >> 17);
        loop_seed = loop_seed ^ (loop_seed << 5);
        return int'(loop_seed % (2 * LOOP_SPAN + 1)) - LOOP_SPAN;
    endfunction

    // The sample of n0 in a few symbols is chosen so that its update lands
    // on an edge of the step limit, for the division by one and by two.
    // Returns the division exponent, plus 2 where a target is set.
    function automatic int loop_target(input int symbol, output int target);
        int halve;
        halve  = 1;
        target = 0;
        if (symbol >= LOOP_BOTH_SYMBOLS)
            halve = ((symbol - LOOP_BOTH_SYMBOLS + 1) * LOOP_INTERVAL < LOOP_USABLE) ? 1 : 0;
        case (symbol)
            20, 80, 140, LOOP_BOTH_SYMBOLS:       target = loop_edge(1, 1);
            30, 110:                              target = loop_edge(1, 0);
            LOOP_BOTH_SYMBOLS + 4, LOOP_BOTH_SYMBOLS + 12: target = loop_edge(0, 1);
            LOOP_BOTH_SYMBOLS + 8:                target = loop_edge(0, 0);
            default:                              return halve;
        endcase
        return halve + 2;
    endfunction

    // A sample of -1 ahead of one of 128 puts y one LSB below a decision
    // boundary through the c_1 product. Each partition ends on such a pair,
    // so that LAST_ERROR shows it.
    function automatic int boundary_pair(input int unit, input int symbol);
        int last;
        last = (unit == 0) ? LOOP_BOTH_SYMBOLS + LOOP_ALONE_SYMBOLS - 1 : LOOP_BOTH_SYMBOLS - 1;
        if (symbol == last || (unit == 0 && (symbol == 51 || symbol == 131)) || (unit == 1 && symbol == 71))
            return 2;
        if (symbol == last - 1 || (unit == 0 && (symbol == 50 || symbol == 130)) || (unit == 1 && symbol == 70))
            return 1;
        return 0;
    endfunction

    task automatic build_loop_patterns();
        receive_model_t receive [2];
        loop_model_t    loop;
        int             total;

        loop_seed = 32'h1234_5678;
        total     = LOOP_BOTH_SYMBOLS + LOOP_ALONE_SYMBOLS;
        receive[0] = receive_model_reset();
        receive[1] = receive_model_reset();
        loop       = '{0, 0, 0, 0, 0};
        loop_pattern[0].delete();
        loop_pattern[1].delete();

        for (int symbol = 0; symbol < total; symbol++) begin
            int x [2];
            int plan;
            int target;
            int halve;

            for (int unit = 0; unit < 2; unit++) begin
                x[unit] = loop_random();
                case (boundary_pair(unit, symbol))
                    1: x[unit] = -1;
                    2: x[unit] = 128;
                    default: ;
                endcase
            end

            plan  = loop_target(symbol, target);
            halve = plan % 2;
            if (plan >= 2) begin
                int found;
                found = 0;
                for (int candidate = -LOOP_SPAN; candidate <= LOOP_SPAN && found == 0; candidate++) begin
                    receive_model_t trial_receive;
                    loop_model_t    trial_loop;
                    int             sum;
                    trial_receive = receive[0];
                    trial_loop    = loop;
                    receive_model_step(trial_receive, candidate);
                    sum = loop_model_update(trial_loop, trial_receive.ted, halve);
                    if (target > 0 ? (sum >= target && sum < target + LOOP_GRAIN)
                                   : (sum <= target && sum > target - LOOP_GRAIN)) begin
                        found   = 1;
                        x[0]    = candidate;
                    end
                end
            end

            loop_pattern[0].push_back(x[0]);
            receive_model_step(receive[0], x[0]);
            void'(loop_model_update(loop, receive[0].ted, halve));
            if (symbol < LOOP_BOTH_SYMBOLS) begin
                loop_pattern[1].push_back(x[1]);
                receive_model_step(receive[1], x[1]);
                void'(loop_model_update(loop, receive[1].ted, 1));
            end
        end
    endtask

    // Expected loop state from the strobes as they came. Both timing errors
    // follow their strobes by the same delay, so a pair is usable for 200
    // cycles from its strobe, and n0 goes first in a shared cycle.
    task automatic loop_expected(output loop_model_t loop, output receive_model_t receive [2],
                                 output int commands [$], output int limited [$]);
        int     index [2];
        int     parts [2];
        longint last_seen [2];

        parts = '{PART_N0, PART_N1};
        index = '{0, 0};
        last_seen = '{-1000, -1000};
        receive[0] = receive_model_reset();
        receive[1] = receive_model_reset();
        loop       = '{0, 0, 0, 0, 0};
        commands.delete();
        limited.delete();

        while (index[0] < strobe_cycles[PART_N0].size() || index[1] < strobe_cycles[PART_N1].size()) begin
            longint now;
            int     valid [2];
            now = 64'h7FFF_FFFF_FFFF_FFFF;
            for (int unit = 0; unit < 2; unit++)
                if (index[unit] < strobe_cycles[parts[unit]].size() && strobe_cycles[parts[unit]][index[unit]] < now)
                    now = strobe_cycles[parts[unit]][index[unit]];
            for (int unit = 0; unit < 2; unit++) begin
                valid[unit] = (index[unit] < strobe_cycles[parts[unit]].size()
                               && strobe_cycles[parts[unit]][index[unit]] == now) ? 1 : 0;
                if (valid[unit] != 0)
                    last_seen[unit] = now;
            end
            for (int unit = 0; unit < 2; unit++) begin
                if (valid[unit] != 0) begin
                    int halve;
                    int limited_before;
                    int sum;
                    halve          = (now - last_seen[1 - unit] < LOOP_USABLE) ? 1 : 0;
                    limited_before = loop.limited;
                    receive_model_step(receive[unit], loop_pattern[unit][index[unit]]);
                    sum = loop_model_update(loop, receive[unit].ted, halve);
                    commands.push_back(int'(24'(loop.phase) >> 12));
                    limited.push_back((loop.limited == limited_before) ? 0 : ((sum > 0) ? 1 : -1));
                    index[unit]++;
                end
            end
        end
    endtask

    task automatic run_loop_steps();
        loop_model_t    loop;
        receive_model_t receive [2];
        int             commands [$];
        int             limited [$];
        int             parts [2];
        int             logged;
        int             compared;
        int             mismatches;
        int             limited_seen;
        int             limited_wrong;
        longint         first_strobe;
        logic [31:0]    word;
        logic [15:0]    value;

        parts         = '{PART_N0, PART_N1};
        tick_fixed    = 1;
        tick_interval = LOOP_INTERVAL;
        build_loop_patterns();

        u_afe_n0.pattern  = loop_pattern[0];
        u_afe_n1.pattern  = loop_pattern[1];
        u_afe_n0.echo_off = 1;
        u_afe_n1.echo_off = 1;
        for (int unit = 0; unit < 2; unit++) begin
            afe_source(parts[unit], SOURCE_PATTERN, 0);
            afe_strobe_limit(parts[unit], loop_pattern[unit].size());
            trx_write(parts[unit], TRX_LOCK_THRESHOLD, 16'hFFFF);
            coef_write(parts[unit], MEMORY_FFE, 1, {16'(FFE_C1_Q12), 16'h0});
            transmit_arm(parts[unit], 1);
        end
        top_write(TOP_LOOP_GAIN, {10'd0, 6'(LOOP_LIMIT), 6'd0, 5'(LOOP_KI), 5'(LOOP_KP)});
        top_write(TOP_CONTROL, 32'h1);
        for (int unit = 0; unit < 2; unit++)
            trx_write(parts[unit], TRX_CONTROL, CONTROL_ENABLE | CONTROL_DATA_MODE | CONTROL_TED);

        // Both strobe in the same cycles until n1 stops
        strobe_log_on = 1;
        phase_log_on  = 1;
        afe_active[PART_N0] = 1'b1;
        afe_active[PART_N1] = 1'b1;
        while (afe_strobes(PART_N0) < loop_pattern[0].size())
            wait_core(8);

        // Loop off after the last update and before the first local tick
        wait_core(40);
        top_write(TOP_CONTROL, 32'h0);
        logged = phase_log_cycles.size();
        wait_core(400);
        check(phase_log_cycles.size() == logged, "phase updates after the loop was disabled");
        strobe_log_on = 0;
        phase_log_on  = 0;
        afe_active[PART_N0] = 1'b0;
        afe_active[PART_N1] = 1'b0;

        loop_expected(loop, receive, commands, limited);
        $display("loop model: %0d updates, %0d at the limit, %0d and %0d sums on its edges, freq %0d, phase %0d",
                 commands.size(), loop.limited, loop.above_hits, loop.below_hits, loop.freq, loop.phase);
        check(loop.above_hits >= 3 && loop.below_hits >= 2,
              $sformatf("sequence reaches the edges of the step limit only %0d and %0d times", loop.above_hits,
                        loop.below_hits));

        // The first symbol's updates move nothing and may meet a local tick,
        // so the commands are compared from the second symbol on. An update
        // at the limit must move phase_cmd by exactly LOOP_LIMIT steps.
        first_strobe  = strobe_cycles[PART_N0][0];
        compared      = 0;
        mismatches    = 0;
        limited_seen  = 0;
        limited_wrong = 0;
        foreach (phase_log_cycles[i]) begin
            if (phase_log_cycles[i] > first_strobe + 50) begin
                int          expected;
                int          direction;
                logic [11:0] move;
                expected  = (compared + 2 < commands.size()) ? commands[compared + 2] : -1;
                direction = (compared + 2 < limited.size()) ? limited[compared + 2] : 0;
                if (expected < 0 || phase_log_commands[i] != 12'(expected)) begin
                    mismatches++;
                    if (mismatches <= 4)
                        fail($sformatf("phase update %0d: phase_cmd %h, expected %h", compared + 2,
                                       phase_log_commands[i], 12'(expected)));
                end
                if (direction != 0 && i > 0) begin
                    move = phase_log_commands[i] - phase_log_commands[i - 1];
                    limited_seen++;
                    if (move != 12'(direction * LOOP_LIMIT)) begin
                        limited_wrong++;
                        if (limited_wrong <= 4)
                            fail($sformatf("phase update %0d at the limit moved phase_cmd by %0d steps, expected %0d",
                                           compared + 2, int'(signed'(move)), direction * LOOP_LIMIT));
                    end
                end
                compared++;
            end
        end
        check(compared + 2 == commands.size(),
              $sformatf("%0d phase updates after the first strobe, expected %0d", compared + 2, commands.size()));
        $display("loop: %0d updates at the limit, %0d of them not moving phase_cmd by %0d steps", limited_seen,
                 limited_wrong, LOOP_LIMIT);
        check(limited_seen >= 10, $sformatf("only %0d updates reached the step limit", limited_seen));

        top_read(TOP_LOOP_FREQ, word);
        check(word == {8'h0, 24'(loop.freq)}, $sformatf("LOOP_FREQ %h, expected %h", word, 24'(loop.freq)));
        top_read(TOP_LOOP_PHASE, word);
        check(word == {8'h0, 24'(loop.phase)}, $sformatf("LOOP_PHASE %h, expected %h", word, 24'(loop.phase)));

        for (int unit = 0; unit < 2; unit++) begin
            trx_read(parts[unit], TRX_LAST_ERROR, value);
            check(value == 16'(receive[unit].error),
                  $sformatf("%s LAST_ERROR %0d, expected %0d", part_name(parts[unit]), int'(signed'(value)),
                            receive[unit].error));
            trx_read(parts[unit], TRX_ERROR_LEVEL, value);
            check(value == 16'(receive[unit].level),
                  $sformatf("%s ERROR_LEVEL %0d, expected %0d", part_name(parts[unit]), value, receive[unit].level));
            trx_read(parts[unit], TRX_SYMBOL_COUNT, value);
            check(int'(value) == loop_pattern[unit].size(),
                  $sformatf("%s SYMBOL_COUNT %0d after %0d strobes", part_name(parts[unit]), value,
                            loop_pattern[unit].size()));
            check_transmit_seen(parts[unit], 3 * (loop_pattern[unit].size() - 4));
            trx_write(parts[unit], TRX_CONTROL, 16'h0);
        end

        check_test_mode();
    endtask

    // -------------------------------------------------------------------------
    // Test mode
    // -------------------------------------------------------------------------

    localparam realtime SCAN_PERIOD = 40.0;

    task automatic scan_cycles(input int count);
        repeat (count) begin
            #(SCAN_PERIOD / 2.0);
            clk_scan = 1'b1;
            #(SCAN_PERIOD / 2.0);
            clk_scan = 1'b0;
        end
    endtask

    // Four-phase access on clk_scan, counting the edges up to the acknowledge
    task automatic scan_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] result, output int edges);
        int waited;
        result     = '0;
        host_we    = write;
        host_addr  = address;
        host_wdata = data;
        host_req   = 1'b1;
        edges      = 0;
        do begin
            scan_cycles(1);
            edges++;
        end while (!host_ack && edges < HOST_TIMEOUT);
        if (!host_ack) begin
            fail($sformatf("test mode %s of %h not acknowledged", write ? "write" : "read", address));
            host_req = 1'b0;
            edges    = -1;
            return;
        end
        result   = host_rdata;
        host_req = 1'b0;
        waited   = 0;
        do begin
            scan_cycles(1);
            waited++;
        end while (host_ack && waited < HOST_TIMEOUT);
        if (host_ack)
            fail($sformatf("test mode acknowledge of %h stuck high", address));
    endtask

    task automatic scan_read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] word;
        int          edges;
        scan_access(1'b0, address, 32'h0, word, edges);
        check(edges > 0 && word == expected, $sformatf("test mode read of %s returned %h, expected %h", what, word, expected));
    endtask

    // The host side is in reset and the core running when test mode starts,
    // and both reset inputs are asserted in test mode, which must hold both
    // synchronized resets inactive
    task automatic check_test_mode();
        logic [31:0] word;
        int          first;
        int          again;
        int          edges;

        top_write(TOP_JB_START, 32'h0000_0055);
        host_busy = 1;
        host_edge();
        rst_host_n = 1'b0;
        repeat (4)
            host_edge();
        monitors_on = 0;
        test_mode   = 1'b1;

        // Taken as after a host reset, which test mode ends at once
        scan_access(1'b0, {4'h0, TOP_ID}, 32'h0, word, first);
        if (first < 0)
            return;
        check(word == TOP_ID_VALUE, $sformatf("first test mode read of the top ID returned %h", word));
        scan_cycles(8);
        scan_access(1'b0, {4'h0, TOP_ID}, 32'h0, word, again);
        check(word == TOP_ID_VALUE, $sformatf("second test mode read of the top ID returned %h", word));
        $display("[%0t] test mode reads acknowledged after %0d and %0d scan cycles", $time, first, again);
        check(first >= again && first <= again + 1,
              $sformatf("first test mode access took %0d scan cycles, a later one %0d: host reset not held inactive",
                        first, again));
        scan_read_check(trx_address(PART_N0, TRX_ID), {16'h0, TRX_ID_VALUE}, "n0 ID");
        scan_read_check(trx_address(PART_C1, TRX_ID), {16'h0, TRX_ID_VALUE}, "c1 ID");

        // The core reset input has no effect either
        rst_core_n = 1'b0;
        scan_cycles(4);
        scan_read_check({4'h0, TOP_JB_START}, 32'h0000_0055, "JB_START with the core reset asserted");
        scan_read_check(trx_address(PART_N0, TRX_LOCK_THRESHOLD), 32'h0000_FFFF, "n0 LOCK_THRESHOLD with the core reset asserted");
        scan_read_check(trx_address(PART_C1, TRX_MU), {16'h0, MU_TRAINING}, "c1 MU with the core reset asserted");
        scan_access(1'b1, {4'h0, TOP_JB_START}, 32'h0000_0066, word, edges);
        scan_read_check({4'h0, TOP_JB_START}, 32'h0000_0066, "JB_START after a test mode write");

        // Functional mode and a full reset
        @(negedge clk_core);
        test_mode = 1'b0;
        host_busy = 0;
        power_on_reset();
        check_identity();
    endtask

    // -------------------------------------------------------------------------
    // Run selection
    // -------------------------------------------------------------------------

    initial begin
        test_name = "workload";
        trace     = $test$plusargs("trace") ? 1 : 0;
        void'($value$plusargs("test=%s", test_name));
        $display("test %s", test_name);
        #1.0;
        load_vectors();
        check_crc_reference();
        power_on_reset();
        check_identity();
        load_precoders();

        case (test_name)
            "workload": begin
                watchdog_limit = 9.0e6;
                run_workload();
            end
            "activation": begin
                watchdog_limit = 4.0e6;
                run_activation();
            end
            "min_interval": begin
                watchdog_limit = 1.0e6;
                run_min_interval();
            end
            "host_reset": begin
                watchdog_limit = 5.0e6;
                run_host_reset();
            end
            "core_reset": begin
                watchdog_limit = 2.0e6;
                run_core_reset();
            end
            "coef_access": begin
                watchdog_limit = 2.0e6;
                run_coef_access();
            end
            "bist": begin
                watchdog_limit = 2.0e6;
                run_bist();
            end
            "jitter": begin
                watchdog_limit = 6.0e6;
                run_jitter();
            end
            "frame_errors": begin
                watchdog_limit = 13.0e6;
                run_frame_errors();
            end
            "pair_retrain": begin
                watchdog_limit = 5.0e6;
                run_pair_retrain();
            end
            // One alignment of the payload serves them all
            "traffic": begin
                watchdog_limit = 8.0e6;
                run_host_reset();
                run_pair_retrain(1);
                cut_line_n1();
                run_jitter(1, 0);
                check_sync_lost_flag();
            end
            "host_withdraw": begin
                watchdog_limit = 1.0e6;
                run_host_withdraw();
            end
            "loop_steps": begin
                watchdog_limit = 1.0e6;
                run_loop_steps();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        finish_run();
    end

endmodule
