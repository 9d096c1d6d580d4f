// -----------------------------------------------------------------------------
// symbol_mode_tb.sv    Mode, step size and cycle count held per symbol
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module symbol_mode_tb;

    localparam logic [9:0] ADDR_CONTROL       = 10'h001;
    localparam logic [9:0] ADDR_MU            = 10'h003;
    localparam logic [9:0] ADDR_SYMBOL_CYCLES = 10'h004;
    localparam logic [9:0] ADDR_OVERRUN       = 10'h005;

    // mu_echo 5 and mu_fbf 6 as after reset
    localparam logic [15:0] MU_OTHERS = 16'h18A0;

    localparam int DEPTH = 32;

    // -------------------------------------------------------------------------
    // Clock, reset and partition
    // -------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [13:0] afe_rx_data = 14'd0;
    logic        afe_rx_valid = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [9:0]  reg_addr = 10'd0;
    logic [15:0] reg_wdata = 16'd0;

    logic [11:0] afe_tx_data;
    logic [3:0]  rx_bits;
    logic        rx_bits_valid;
    logic        tx_bits_req;
    logic [15:0] reg_rdata;
    logic        reg_ack;
    logic [15:0] ted_value;
    logic        ted_valid;
    logic        mbist_done;
    logic        mbist_fail;
    logic [4:0]  scan_out;

    always #5 clk = ~clk;

    trx dut (
        .clk_core      (clk),
        .rst_core_n    (rst_n),
        .cfg_customer  (1'b0),
        .afe_rx_data   (afe_rx_data),
        .afe_rx_valid  (afe_rx_valid),
        .afe_tx_data   (afe_tx_data),
        .afe_tx_req    (1'b0),
        .rx_bits       (rx_bits),
        .rx_bits_valid (rx_bits_valid),
        .tx_bits       (4'd0),
        .tx_bits_req   (tx_bits_req),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .ted_value     (ted_value),
        .ted_valid     (ted_valid),
        .mbist_start   (1'b0),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail),
        .test_mode     (1'b0),
        .scan_in       (5'd0),
        .scan_en       (1'b0),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Cycle count and results
    // -------------------------------------------------------------------------

    // Inputs change 1 ns after the edge that starts cycle now, and the
    // monitors sample at the falling edge of the same cycle.
    longint now = 0;
    int     errors = 0;
    int     checks = 0;
    string  group;

    always @(posedge clk) begin
        now <= now + 1;
    end

    task automatic fail(string text);
        errors++;
        if (errors <= 12) begin
            $display("MISMATCH %s", text);
        end
    endtask

    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic wait_cycle(longint cycle);
        while (now < cycle) begin
            next_cycle();
        end
    endtask

    // One request, then wait for its acknowledge
    task automatic reg_access(bit write, logic [9:0] addr, logic [15:0] data, output logic [15:0] value);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = addr;
        reg_wdata = data;
        next_cycle();
        reg_req = 1'b0;
        while (!reg_ack) begin
            next_cycle();
        end
        value = reg_rdata;
        next_cycle();
    endtask

    task automatic reg_write(logic [9:0] addr, logic [15:0] data);
        logic [15:0] unused;
        reg_access(1'b1, addr, data, unused);
    endtask

    task automatic reg_read(logic [9:0] addr, output logic [15:0] value);
        reg_access(1'b0, addr, 16'd0, value);
    endtask

    // -------------------------------------------------------------------------
    // Line: trellis-coded nibbles on a clean channel
    // -------------------------------------------------------------------------

    // The AFE gives 64 LSB a symbol unit, so level a arrives as 64 a. The
    // nibble on the line is the far end's scrambled one.
    logic [3:0] encoder_state = 4'd0;
    int         noise = 0;

    function automatic logic [13:0] line_sample(logic [3:0] nibble);
        logic [4:0] index;
        int         level;
        int         offset;
        index         = {nibble[3:1], nibble[0], encoder_state[0]};
        level         = 2 * int'(index) - 31;
        encoder_state = {encoder_state[0], encoder_state[3], encoder_state[2] ^ nibble[0],
                         encoder_state[1] ^ encoder_state[0]};
        offset        = (noise > 0) ? $urandom_range(2 * noise) - noise : 0;
        return 14'(64 * level + offset);
    endfunction

    // -------------------------------------------------------------------------
    // Strobes
    // -------------------------------------------------------------------------

    // next_strobe is the cycle in which afe_rx_valid is high, so the symbol's
    // cycle 0 follows it. A period of 0 gives single strobes.
    longint     next_strobe = -1;
    int         period = 0;
    longint     last_zero = -1;
    int         strobes = 0;
    logic [3:0] last_nibble = 4'd0;

    always @(posedge clk) begin
        #1;
        afe_rx_valid = 1'b0;
        if (next_strobe >= 0 && now == next_strobe) begin
            last_nibble  = 4'($urandom);
            afe_rx_data  = line_sample(last_nibble);
            afe_rx_valid = 1'b1;
            last_zero    = now + 1;
            strobes++;
            next_strobe  = (period > 0) ? now + period : -1;
        end
    end

    // Cycle 0 of the next strobe's symbol
    task automatic wait_strobe(output longint zero);
        int seen;
        seen = strobes;
        while (strobes == seen) begin
            next_cycle();
        end
        zero = last_zero;
    endtask

    task automatic wait_symbols(int count);
        longint zero;
        for (int i = 0; i < count; i++) begin
            wait_strobe(zero);
        end
    endtask

    // -------------------------------------------------------------------------
    // Timing error valid against the mode taken at the strobe
    // -------------------------------------------------------------------------

    bit     ted_check = 1'b0;
    longint ted_zero = -1000;
    bit     ted_mode;
    int     ted_pulses = 0;
    int     ted_held = 0;

    always @(negedge clk) begin
        if (ted_check) begin
            if (dut.sym_start) begin
                ted_zero = now;
                ted_mode = dut.enable & dut.data_mode & dut.ted_enable;
            end
            if (now == ted_zero + 7) begin
                ted_mode = ted_mode & dut.lock;
            end
            if (now == ted_zero + 8) begin
                checks++;
                if (ted_valid !== ted_mode) begin
                    fail($sformatf("cycle %0d: ted_valid %b in cycle 8, the strobe's mode gives %b",
                                   now, ted_valid, ted_mode));
                end
                if (ted_mode != (dut.enable & dut.data_mode & dut.ted_enable & dut.lock)) begin
                    ted_held++;
                end
                ted_pulses += int'(ted_valid);
            end else if (ted_valid) begin
                fail($sformatf("cycle %0d: ted_valid outside cycle 8 of a symbol", now));
            end
        end
    end

    task automatic run_ted();
        logic [15:0] first_value  [5] = '{16'h23, 16'h23, 16'h03, 16'h23, 16'h21};
        logic [15:0] second_value [5] = '{16'h03, 16'h22, 16'h23, 16'h21, 16'h23};
        longint      zero;
        int          limit;

        // Lock on the clean line
        reg_write(ADDR_CONTROL, 16'h23);
        period      = 98;
        next_strobe = now + 2;
        limit       = strobes + 2000;
        while (!dut.lock && strobes < limit) begin
            next_cycle();
        end
        if (!dut.lock) begin
            fail("no lock on the clean line");
        end
        wait_symbols(2);
        ted_check = 1'b1;

        for (int p = 0; p < 5; p++) begin
            for (int off = 0; off < 10; off++) begin
                wait_strobe(zero);
                wait_cycle(zero + 40);
                reg_write(ADDR_CONTROL, first_value[p]);
                wait_strobe(zero);
                wait_cycle(zero + off);
                reg_write(ADDR_CONTROL, second_value[p]);
                wait_strobe(zero);
            end
        end
        wait_strobe(zero);
        wait_cycle(zero + 40);
        ted_check = 1'b0;

        $display("SYMBOL MODE ted: %0d symbols, %0d with ted_valid, %0d with the mode changed by cycle 8",
                 checks, ted_pulses, ted_held);
        if (ted_held == 0 || ted_pulses == 0) begin
            fail("no symbol had its mode changed before cycle 8 with ted_valid expected");
        end
    endtask

    // -------------------------------------------------------------------------
    // FFE taps against the mode and step size taken at the strobe
    // -------------------------------------------------------------------------

    bit                 ffe_check = 1'b0;
    longint             ffe_zero = -1000;
    bit                 ffe_adapt;
    logic        [4:0]  ffe_mu;
    logic        [23:0] ffe_before [16];
    logic signed [15:0] ffe_error;
    logic signed [15:0] ffe_line [17];
    int                 ffe_symbols = 0;
    int                 ffe_split = 0;

    always @(negedge clk) begin
        logic signed [31:0] product;
        logic        [23:0] expected;
        bit                 wrong;
        if (ffe_check) begin
            if (dut.sym_start) begin
                ffe_zero  = now;
                ffe_adapt = dut.adapt_ffe;
                ffe_mu    = dut.mu_ffe;
            end
            if (now == ffe_zero + 2) begin
                ffe_error = dut.u_ffe.err_prev;
                for (int k = 0; k < 16; k++) begin
                    ffe_before[k] = dut.u_ffe.coef[k];
                end
                for (int j = 0; j <= 16; j++) begin
                    ffe_line[j] = dut.u_ffe.sample_line[j];
                end
            end
            if (now == ffe_zero + 24) begin
                wrong = 1'b0;
                for (int k = 0; k < 16; k++) begin
                    product  = 32'(ffe_error) * 32'(ffe_line[k+1]);
                    expected = ffe_adapt ? ffe_before[k] - 24'(product >>> ffe_mu) : ffe_before[k];
                    checks++;
                    if (dut.u_ffe.coef[k] !== expected && !wrong) begin
                        wrong = 1'b1;
                        fail($sformatf("symbol at cycle %0d: c_%0d is %h, expected %h (adapt %b, mu %0d at the strobe)",
                                       ffe_zero, k, dut.u_ffe.coef[k], expected, ffe_adapt, ffe_mu));
                    end
                end
                ffe_symbols++;
                if (ffe_adapt != dut.adapt_ffe || ffe_mu != dut.mu_ffe) begin
                    ffe_split++;
                end
            end
        end
    end

    task automatic run_ffe();
        logic [15:0] modes [3] = '{16'h05, 16'h07, 16'h01};
        logic [15:0] control;
        logic [4:0]  mu;
        longint      zero;

        noise = 24;
        reg_write(ADDR_CONTROL, 16'h05);
        period      = 100;
        next_strobe = now + 2;
        wait_symbols(20);
        ffe_check = 1'b1;

        for (int trial = 0; trial < 84; trial++) begin
            control = modes[trial % 3];
            mu      = 5'((trial / 3) % 4);
            wait_strobe(zero);
            wait_cycle(zero + 40);
            reg_write(ADDR_CONTROL, control);
            reg_write(ADDR_MU, MU_OTHERS | 16'(mu));

            // CONTROL first or MU first, the first request in cycle off
            wait_strobe(zero);
            wait_cycle(zero + (trial % 21));
            if ((trial / 21) % 2 == 0) begin
                reg_write(ADDR_CONTROL, control ^ 16'h04);
                reg_write(ADDR_MU, MU_OTHERS | 16'(5'(mu + 1) % 4));
            end else begin
                reg_write(ADDR_MU, MU_OTHERS | 16'(5'(mu + 2) % 4));
                reg_write(ADDR_CONTROL, control ^ 16'h04);
            end
        end
        wait_symbols(2);
        wait_cycle(last_zero + 40);
        ffe_check = 1'b0;

        $display("SYMBOL MODE ffe: %0d symbols, %0d with the mode or step size changed during the pass",
                 ffe_symbols, ffe_split);
        if (ffe_split < 40) begin
            fail($sformatf("only %0d symbols had a write during the pass", ffe_split));
        end
    endtask

    // -------------------------------------------------------------------------
    // Decoder restart
    // -------------------------------------------------------------------------

    // Reference decoder state: the nibbles decoded since the restart, the
    // output count and the descrambler.
    bit         dec_check = 1'b0;
    bit         dec_exit = 1'b0;
    bit         dec_fresh = 1'b1;
    bit         dec_run = 1'b0;
    longint     dec_zero = -1000;
    logic [3:0] dec_received [$];
    int         dec_count = 0;
    logic [22:0] dec_descrambler = 23'd0;
    bit         dec_expect_valid;
    logic [3:0] dec_expect_bits;
    int         dec_nibbles = 0;
    int         dec_restarts = 0;

    function automatic logic [3:0] descramble(logic [3:0] nibble);
        logic [3:0] result;
        for (int i = 3; i >= 0; i--) begin
            result[i]       = nibble[i] ^ dec_descrambler[17] ^ dec_descrambler[22];
            dec_descrambler = {dec_descrambler[21:0], nibble[i]};
        end
        return result;
    endfunction

    always @(negedge clk) begin
        if (dec_check) begin
            if (dut.sym_start) begin
                dec_zero = now;
                dec_run  = dut.data_mode & dut.accept;
                if (dec_run) begin
                    if (dec_exit) begin
                        dec_received.delete();
                        dec_count       = 0;
                        dec_descrambler = 23'd0;
                        dec_fresh       = 1'b1;
                        dec_exit        = 1'b0;
                        dec_restarts++;
                    end
                    dec_received.push_back(last_nibble);
                    dec_expect_valid = dec_count == DEPTH;
                    if (dec_expect_valid) begin
                        dec_expect_bits = descramble(dec_received[dec_received.size() - 1 - DEPTH]);
                        void'(dec_received.pop_front());
                    end else begin
                        dec_count++;
                    end
                end
            end
            if (!(dut.data_mode & dut.accept)) begin
                dec_exit = 1'b1;
            end
            if (dec_run && now == dec_zero + 7) begin
                checks++;
                if (dut.u_dec.fresh !== dec_fresh && dec_fresh) begin
                    fail($sformatf("symbol at cycle %0d: path metrics not restarted", dec_zero));
                end else if (dut.u_dec.fresh !== dec_fresh) begin
                    fail($sformatf("symbol at cycle %0d: path metrics restarted", dec_zero));
                end
                dec_fresh = 1'b0;
            end
            if (dec_run && now == dec_zero + 59) begin
                checks++;
                if (rx_bits_valid !== dec_expect_valid) begin
                    fail($sformatf("symbol at cycle %0d: rx_bits_valid %b, expected %b", dec_zero,
                                   rx_bits_valid, dec_expect_valid));
                end else if (dec_expect_valid && rx_bits !== dec_expect_bits) begin
                    fail($sformatf("symbol at cycle %0d: rx_bits %h, expected %h", dec_zero,
                                   rx_bits, dec_expect_bits));
                end
                dec_nibbles += int'(rx_bits_valid);
            end else if (rx_bits_valid) begin
                fail($sformatf("cycle %0d: rx_bits_valid outside cycle 59 of a data-mode symbol", now));
            end
        end
    end

    task automatic run_decoder();
        longint zero;

        reg_write(ADDR_CONTROL, 16'h03);
        dec_check   = 1'b1;
        period      = 130;
        next_strobe = now + 2;
        wait_symbols(40);

        // Exit and return inside one symbol, the first request in cycle off
        for (int off = 0; off <= 120; off += 4) begin
            wait_strobe(zero);
            wait_cycle(zero + off);
            reg_write(ADDR_CONTROL, ((off / 4) % 2 == 0) ? 16'h01 : 16'h02);
            reg_write(ADDR_CONTROL, 16'h03);
            if (now >= zero + 129) begin
                fail($sformatf("writes at cycle %0d ran past the next strobe", off));
            end
            wait_symbols(40);
        end
        wait_strobe(zero);
        wait_cycle(zero + 80);
        dec_check = 1'b0;

        $display("SYMBOL MODE decoder: %0d nibbles, %0d restarts", dec_nibbles, dec_restarts);
        if (dec_restarts != 31) begin
            fail($sformatf("the reference restarted %0d times, not 31", dec_restarts));
        end
    endtask

    // -------------------------------------------------------------------------
    // SYMBOL_CYCLES of a delayed symbol
    // -------------------------------------------------------------------------

    task automatic run_symbol_cycles();
        int          intervals [9] = '{98, 96, 95, 94, 90, 80, 60, 130, 99};
        int          expected;
        logic [15:0] value;
        longint      zero;

        reg_write(ADDR_CONTROL, 16'h03);
        period      = 98;
        next_strobe = now + 2;
        wait_symbols(5);

        // Pairs of strobes, the second one interval cycles after the first
        for (int i = 0; i < 9; i++) begin
            wait_strobe(zero);
            period      = 0;
            next_strobe = -1;
            wait_cycle(zero + 110);
            reg_write(ADDR_SYMBOL_CYCLES, 16'h0);
            reg_write(ADDR_OVERRUN, 16'h0);
            next_strobe = now + 10;
            wait_strobe(zero);
            next_strobe = zero - 1 + intervals[i];
            wait_strobe(zero);
            wait_cycle(zero + 200);

            expected = 95 + ((intervals[i] < 96) ? 96 - intervals[i] : 0);
            reg_read(ADDR_SYMBOL_CYCLES, value);
            checks++;
            $display("SYMBOL MODE symbol_cycles: interval %0d, SYMBOL_CYCLES %0d, expected %0d",
                     intervals[i], value, expected);
            if (value != 16'(expected)) begin
                fail($sformatf("SYMBOL_CYCLES %0d with strobes %0d cycles apart, expected %0d",
                               value, intervals[i], expected));
            end
            reg_read(ADDR_OVERRUN, value);
            checks++;
            if (value != ((intervals[i] < 95) ? 16'd1 : 16'd0)) begin
                fail($sformatf("OVERRUN %0d with strobes %0d cycles apart", value, intervals[i]));
            end
            period      = 98;
            next_strobe = now + 2;
            wait_symbols(3);
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        int unsigned seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", group)) begin
            group = "";
        end

        repeat (4) next_cycle();
        rst_n = 1'b1;

        // Clear pass
        wait_cycle(now + 300);
        if (dut.clear_active) begin
            fail("clear pass still running");
        end

        case (group)
            "ted":           run_ted();
            "ffe":           run_ffe();
            "decoder":       run_decoder();
            "symbol_cycles": run_symbol_cycles();
            default:         fail($sformatf("unknown group '%s'", group));
        endcase

        $display("SYMBOL MODE %s: %0d checks, %0d mismatches", group, checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Time-out
    initial begin
        #50ms;
        $display("MISMATCH time-out");
        $display("FAIL");
        $finish;
    end

endmodule
