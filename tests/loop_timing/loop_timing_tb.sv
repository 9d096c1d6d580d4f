// -----------------------------------------------------------------------------
// loop_timing_tb.sv    LOOP_TIMING register and loop timing bench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module loop_timing_tb;

    localparam logic [15:0] ADDR_CONTROL     = 16'h0001;
    localparam logic [15:0] ADDR_LOOP_GAIN   = 16'h0003;
    localparam logic [15:0] ADDR_JB_START    = 16'h0006;
    localparam logic [15:0] ADDR_LOOP_TIMING = 16'h0007;
    localparam logic [31:0] TIMING_RESET     = 32'h00C8_0062;

    // kp 0 and ki 31 give a step of exactly error * 4096, halved with two
    // usable pairs, and a frequency term that stays zero
    localparam logic [31:0] GAIN_PLAIN = 32'h0020_03E0;
    localparam int          ERROR      = 4;
    localparam int          FULL_STEP  = ERROR * 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic        bus_req = 1'b0;
    logic        bus_we = 1'b0;
    logic [15:0] bus_addr = '0;
    logic [31:0] bus_wdata = '0;
    logic        bus_ack;
    logic [31:0] bus_rdata;

    logic        loop_enable;
    logic        frame_enable;
    logic [4:0]  loop_kp;
    logic [4:0]  loop_ki;
    logic [5:0]  loop_limit;
    logic [7:0]  loop_tick_cycles;
    logic [8:0]  loop_usable_cycles;
    logic [8:0]  jb_start;
    logic        config_load;

    logic        part_we;
    logic [9:0]  part_addr;
    logic [15:0] part_wdata;
    logic        n1_req;
    logic        c1_req;
    logic        ne_req;
    logic        ne_sel;
    logic        ne_status;
    logic        mbist_start;
    logic [3:2]  frame_sync_lost_clear;

    logic        ted_n0_valid = 1'b0;
    logic        ted_n1_valid = 1'b0;
    logic [15:0] ted_value = 16'(ERROR);
    logic [11:0] phase_cmd;
    logic        phase_valid;
    logic [23:0] phase;
    logic [23:0] freq;

    int     errors = 0;
    longint cycle = 0;
    longint valid_cycles [$];

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycle++;
        if (phase_valid)
            valid_cycles.push_back(cycle);
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    reg_file u_regs (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .bus_req               (bus_req),
        .bus_we                (bus_we),
        .bus_addr              (bus_addr),
        .bus_wdata             (bus_wdata),
        .bus_ack               (bus_ack),
        .bus_rdata             (bus_rdata),
        .part_we               (part_we),
        .part_addr             (part_addr),
        .part_wdata            (part_wdata),
        .n1_req                (n1_req),
        .c1_req                (c1_req),
        .n1_ack                (1'b0),
        .n1_rdata              (16'd0),
        .c1_ack                (1'b0),
        .c1_rdata              (16'd0),
        .ne_req                (ne_req),
        .ne_sel                (ne_sel),
        .ne_status             (ne_status),
        .ne_ack                (1'b0),
        .ne_rdata              (32'd0),
        .loop_enable           (loop_enable),
        .frame_enable          (frame_enable),
        .loop_kp               (loop_kp),
        .loop_ki               (loop_ki),
        .loop_limit            (loop_limit),
        .loop_tick_cycles      (loop_tick_cycles),
        .loop_usable_cycles    (loop_usable_cycles),
        .jb_start              (jb_start),
        .config_load           (config_load),
        .mbist_start           (mbist_start),
        .mbist_busy            (1'b0),
        .mbist_done            (1'b0),
        .mbist_fail            (1'b0),
        .mbist_fails           (8'd0),
        .frame_in_sync         (2'b00),
        .frame_sync_lost       (2'b00),
        .frame_sync_lost_clear (frame_sync_lost_clear),
        .frame_losses          ('0),
        .frame_crc_errors      ('0),
        .jb_fill               ('0),
        .jb_overflows          ('0),
        .jb_underflows         ('0)
    );

    timing_loop u_loop (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .loop_enable   (loop_enable),
        .kp            (loop_kp),
        .ki            (loop_ki),
        .limit         (loop_limit),
        .tick_cycles   (loop_tick_cycles),
        .usable_cycles (loop_usable_cycles),
        .config_load   (config_load),
        .ted_n0_value  (ted_value),
        .ted_n0_valid  (ted_n0_valid),
        .ted_n1_value  (ted_value),
        .ted_n1_valid  (ted_n1_valid),
        .phase_cmd     (phase_cmd),
        .phase_valid   (phase_valid),
        .phase         (phase),
        .freq          (freq)
    );

    // -------------------------------------------------------------------------
    // Bus access
    // -------------------------------------------------------------------------

    function automatic void check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $display("[%0d] ERROR: %s", cycle, message);
        end
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] result);
        int waited;
        @(negedge clk);
        bus_req   = 1'b1;
        bus_we    = write;
        bus_addr  = address;
        bus_wdata = data;
        @(negedge clk);
        bus_req = 1'b0;
        waited  = 0;
        while (!bus_ack && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        check(bus_ack, $sformatf("access of %h not acknowledged", address));
        result = bus_rdata;
        @(negedge clk);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string when);
        logic [31:0] word;
        access(1'b0, address, 32'd0, word);
        check(word == expected, $sformatf("register %h reads %h %s, not %h", address, word, when, expected));
    endtask

    // -------------------------------------------------------------------------
    // Loop timing
    // -------------------------------------------------------------------------

    task automatic strobe(input int n0, input int n1);
        @(negedge clk);
        ted_n0_valid = n0[0];
        ted_n1_valid = n1[0];
        @(negedge clk);
        ted_n0_valid = 1'b0;
        ted_n1_valid = 1'b0;
    endtask

    // With no strobes the loop ticks every tick_cycles. The first tick after
    // an error also waits for the error's window to close.
    task automatic check_holdover(input int tick, input int window, input string setting);
        longint first;
        int     expected_first;
        wait_cycles(600);

        // right after a tick, so that no tick is in flight
        @(posedge clk iff phase_valid);
        @(negedge clk);
        valid_cycles.delete();
        strobe(1, 0);
        wait_cycles(window + 6 * tick + 20);
        expected_first = (window > tick) ? window : tick;
        check(valid_cycles.size() >= 5, $sformatf("%s: %0d phase updates in holdover", setting, valid_cycles.size()));
        if (valid_cycles.size() < 5)
            return;
        first = valid_cycles[1] - valid_cycles[0];
        check(first == longint'(expected_first),
              $sformatf("%s: first tick %0d cycles after the error, not %0d", setting, first, expected_first));
        for (int i = 2; i < valid_cycles.size(); i++)
            check(valid_cycles[i] - valid_cycles[i - 1] == longint'(tick),
                  $sformatf("%s: tick %0d cycles after the previous one, not %0d", setting,
                            valid_cycles[i] - valid_cycles[i - 1], tick));
        $display("%s: first tick after %0d cycles, then every %0d", setting, first,
                 (valid_cycles[2] - valid_cycles[1]));
    endtask

    // Pair 1 errs, then pair 0 after a delay; pair 0's step is halved only
    // while pair 1 is still usable. Both windows are left to expire first.
    task automatic step_after(input int delay, output int step);
        logic [23:0] phase_start;
        wait_cycles(600);
        strobe(0, 1);
        repeat (delay - 1) @(negedge clk);
        phase_start = phase;
        ted_n0_valid = 1'b1;
        @(negedge clk);
        ted_n0_valid = 1'b0;
        wait_cycles(8);
        step = int'(phase - phase_start);
    endtask

    task automatic check_window(input int window, input string setting);
        int near_step;
        int far_step;
        step_after(window - 1, near_step);
        step_after(window, far_step);
        check(near_step == FULL_STEP / 2,
              $sformatf("%s: step %0d with the other pair %0d cycles old, not halved to %0d", setting, near_step,
                        window - 1, FULL_STEP / 2));
        check(far_step == FULL_STEP,
              $sformatf("%s: step %0d with the other pair %0d cycles old, not the whole %0d", setting, far_step,
                        window, FULL_STEP));
        $display("%s: pair usable for %0d cycles (steps %0d and %0d)", setting, window, near_step, far_step);
    endtask

    task automatic check_setting(input logic [31:0] word, input string setting);
        int tick;
        int window;
        tick   = int'(word[7:0]);
        window = int'(word[24:16]);
        if (word != TIMING_RESET)
            write_register(ADDR_LOOP_TIMING, word);
        expect_register(ADDR_LOOP_TIMING, word & 32'h01FF_00FF, $sformatf("with %s", setting));
        check_holdover(tick, window, setting);
        check_window(window, setting);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        wait_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(2);

        // reset values
        expect_register(ADDR_LOOP_TIMING, TIMING_RESET, "after reset");
        expect_register(ADDR_LOOP_GAIN, 32'h0020_0063, "after reset");
        expect_register(ADDR_JB_START, 32'h0000_0080, "after reset");

        // write and read back, unused bits
        write_register(ADDR_LOOP_TIMING, 32'hFFFF_FFFF);
        expect_register(ADDR_LOOP_TIMING, 32'h01FF_00FF, "after all ones");
        write_register(ADDR_LOOP_TIMING, 32'h0000_0000);
        expect_register(ADDR_LOOP_TIMING, 32'h0000_0000, "after zero");
        write_register(ADDR_LOOP_TIMING, 32'h00E4_0070);
        expect_register(ADDR_LOOP_TIMING, 32'h00E4_0070, "after the 160 MHz values");
        expect_register(ADDR_LOOP_GAIN, 32'h0020_0063, "after LOOP_TIMING writes");
        expect_register(ADDR_JB_START, 32'h0000_0080, "after LOOP_TIMING writes");

        // the loop on the reset values, then written ones
        rst_n = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(2);
        write_register(ADDR_LOOP_GAIN, GAIN_PLAIN);
        write_register(ADDR_CONTROL, 32'h1);
        check_setting(TIMING_RESET, "reset values");
        check_setting(32'h00E4_0070, "160 MHz values");
        check_setting(32'h0096_0025, "tick 37, window 150");
        check_setting(32'h003C_0096, "tick 150, window 60");
        check_setting(32'h01FF_00FF, "tick 255, window 511");

        $display("%0d errors", errors);
        if (errors == 0)
            $display("LOOP TIMING PASS");
        else
            $display("LOOP TIMING FAIL");
        $finish;
    end

    initial begin
        #2.0e6;
        $display("ERROR: watchdog");
        $display("LOOP TIMING FAIL");
        $finish;
    end

endmodule
