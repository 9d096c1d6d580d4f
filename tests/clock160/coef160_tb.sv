// -----------------------------------------------------------------------------
// coef160_tb.sv    Coefficient access against the symbol work at 160 MHz
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module coef160_tb;

    import itacare_tb_pkg::*;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    // Core rising edges at 3.125 + 6.25 n ns and host rising edges at
    // 3.425 + 40 k ns. Five host edges span exactly 32 core cycles, so the
    // host edges take five phases (0.30, 1.55, 2.80, 4.05 and 5.30 ns after
    // a core edge), none of them on a core edge.
    localparam longint CORE_START_PS  = 3125;
    localparam longint CORE_PERIOD_PS = 6250;
    localparam longint HOST_START_PS  = 3425;
    localparam longint HOST_PERIOD_PS = 40000;
    localparam int     PHASES         = 5;

    logic clk_core;
    logic clk_host;
    logic rst_core_n;
    logic rst_host_n;

    initial begin
        clk_core = 1'b0;
        #3.125;
        forever begin
            clk_core = 1'b1;
            #3.125;
            clk_core = 1'b0;
            #3.125;
        end
    end

    initial begin
        clk_host = 1'b0;
        #3.425;
        forever begin
            clk_host = 1'b1;
            #20.0;
            clk_host = 1'b0;
            #20.0;
        end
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
    logic [23:0] scan_out;

    itacare dut (
        .clk_core        (clk_core),
        .clk_host        (clk_host),
        .clk_scan        (1'b0),
        .rst_core_n      (rst_core_n),
        .rst_host_n      (rst_host_n),
        .afe_n0_rx_data  (afe_rx_data[PART_N0]),
        .afe_n0_rx_valid (afe_rx_valid[PART_N0]),
        .afe_n0_tx_data  (afe_tx_data[PART_N0]),
        .afe_n0_tx_req   (afe_tx_req[PART_N0]),
        .afe_n1_rx_data  (afe_rx_data[PART_N1]),
        .afe_n1_rx_valid (afe_rx_valid[PART_N1]),
        .afe_n1_tx_data  (afe_tx_data[PART_N1]),
        .afe_n1_tx_req   (afe_tx_req[PART_N1]),
        .afe_c0_rx_data  (afe_rx_data[PART_C0]),
        .afe_c0_rx_valid (afe_rx_valid[PART_C0]),
        .afe_c0_tx_data  (afe_tx_data[PART_C0]),
        .afe_c0_tx_req   (afe_tx_req[PART_C0]),
        .afe_c1_rx_data  (afe_rx_data[PART_C1]),
        .afe_c1_rx_valid (afe_rx_valid[PART_C1]),
        .afe_c1_tx_data  (afe_tx_data[PART_C1]),
        .afe_c1_tx_req   (afe_tx_req[PART_C1]),
        .phase_cmd       (phase_cmd),
        .phase_valid     (phase_valid),
        .host_req        (host_req),
        .host_we         (host_we),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_rdata      (host_rdata),
        .host_ack        (host_ack),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (24'd0),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------------
    // Partition ports
    // -------------------------------------------------------------------------

    // Positions in the symbol schedule are counted where the schedule is
    // defined, at the partition's own strobe and register bus
    logic        part_valid [4];
    logic [13:0] part_data  [4];
    logic        part_req   [4];
    logic        part_we    [4];
    logic [9:0]  part_addr  [4];
    logic [15:0] part_wdata [4];
    logic        part_ack   [4];
    logic [15:0] part_rdata [4];

    assign part_valid[PART_N0] = dut.u_trx_n0.afe_rx_valid;
    assign part_data[PART_N0]  = dut.u_trx_n0.afe_rx_data;
    assign part_req[PART_N0]   = dut.u_trx_n0.reg_req;
    assign part_we[PART_N0]    = dut.u_trx_n0.reg_we;
    assign part_addr[PART_N0]  = dut.u_trx_n0.reg_addr;
    assign part_wdata[PART_N0] = dut.u_trx_n0.reg_wdata;
    assign part_ack[PART_N0]   = dut.u_trx_n0.reg_ack;
    assign part_rdata[PART_N0] = dut.u_trx_n0.reg_rdata;

    assign part_valid[PART_N1] = dut.u_trx_n1.afe_rx_valid;
    assign part_data[PART_N1]  = dut.u_trx_n1.afe_rx_data;
    assign part_req[PART_N1]   = dut.u_trx_n1.reg_req;
    assign part_we[PART_N1]    = dut.u_trx_n1.reg_we;
    assign part_addr[PART_N1]  = dut.u_trx_n1.reg_addr;
    assign part_wdata[PART_N1] = dut.u_trx_n1.reg_wdata;
    assign part_ack[PART_N1]   = dut.u_trx_n1.reg_ack;
    assign part_rdata[PART_N1] = dut.u_trx_n1.reg_rdata;

    assign part_valid[PART_C0] = dut.u_trx_c0.afe_rx_valid;
    assign part_data[PART_C0]  = dut.u_trx_c0.afe_rx_data;
    assign part_req[PART_C0]   = dut.u_trx_c0.reg_req;
    assign part_we[PART_C0]    = dut.u_trx_c0.reg_we;
    assign part_addr[PART_C0]  = dut.u_trx_c0.reg_addr;
    assign part_wdata[PART_C0] = dut.u_trx_c0.reg_wdata;
    assign part_ack[PART_C0]   = dut.u_trx_c0.reg_ack;
    assign part_rdata[PART_C0] = dut.u_trx_c0.reg_rdata;

    assign part_valid[PART_C1] = dut.u_trx_c1.afe_rx_valid;
    assign part_data[PART_C1]  = dut.u_trx_c1.afe_rx_data;
    assign part_req[PART_C1]   = dut.u_trx_c1.reg_req;
    assign part_we[PART_C1]    = dut.u_trx_c1.reg_we;
    assign part_addr[PART_C1]  = dut.u_trx_c1.reg_addr;
    assign part_wdata[PART_C1] = dut.u_trx_c1.reg_wdata;
    assign part_ack[PART_C1]   = dut.u_trx_c1.reg_ack;
    assign part_rdata[PART_C1] = dut.u_trx_c1.reg_rdata;

    // -------------------------------------------------------------------------
    // Cycle count and verdict
    // -------------------------------------------------------------------------

    // A signal that is high between rising edges n and n + 1 is said to be
    // high in cycle n
    longint cycle;
    int     errors;
    int     monitors_on;

    initial begin
        cycle       = 0;
        errors      = 0;
        monitors_on = 0;
    end

    always @(posedge clk_core)
        cycle++;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0d %s", cycle, message);
    endfunction

    initial begin
        #20.0e6;
        fail("watchdog: run still going after 20 ms");
        $display("COEF160 END %0d", errors);
        $finish;
    end

    // -------------------------------------------------------------------------
    // Host edges
    // -------------------------------------------------------------------------

    longint host_edges;

    initial
        host_edges = 0;

    function automatic longint edge_time(input longint edge_number);
        return HOST_START_PS + (edge_number - 1) * HOST_PERIOD_PS;
    endfunction

    function automatic longint cycle_at(input longint time_ps);
        return (time_ps - CORE_START_PS) / CORE_PERIOD_PS + 1;
    endfunction

    function automatic int phase_of(input longint edge_number);
        return int'(((edge_time(edge_number) - CORE_START_PS) % CORE_PERIOD_PS) / (CORE_PERIOD_PS / PHASES));
    endfunction

    always @(posedge clk_host) begin
        host_edges++;
        if (cycle != cycle_at(edge_time(host_edges)))
            fail($sformatf("host edge %0d in core cycle %0d, expected %0d", host_edges, cycle,
                           cycle_at(edge_time(host_edges))));
    end

    // -------------------------------------------------------------------------
    // Line samples
    // -------------------------------------------------------------------------

    localparam int LINE_WORDS = 3000;

    logic [31:0] line_words [4][LINE_WORDS];
    int          line_index [4];

    initial begin
        logic [31:0] words [LINE_WORDS];
        for (int p = 0; p < 4; p++) begin
            $readmemh($sformatf("tests/cases/line_%s_activation.hex", part_name(p)), words);
            for (int i = 0; i < LINE_WORDS; i++)
                line_words[p][i] = words[i];
            line_index[p] = 0;
        end
    end

    function automatic logic [13:0] next_sample(input int part);
        int value;
        value = saturate(sign_extend16(line_words[part][line_index[part] % LINE_WORDS]), 14);
        line_index[part]++;
        return value[13:0];
    endfunction

    // -------------------------------------------------------------------------
    // Strobes and transmit requests
    // -------------------------------------------------------------------------

    // Strobes are planned by cycle at the top port. The transmit requests
    // follow each strobe in the 20th, 44th, 68th and 92nd cycle.
    longint strobe_plan  [4][$];
    longint last_strobe  [4];
    longint last_planned [4];

    initial
        for (int p = 0; p < 4; p++) begin
            afe_rx_valid[p] = 1'b0;
            afe_rx_data[p]  = '0;
            afe_tx_req[p]   = 1'b0;
            last_strobe[p]  = -1000;
            last_planned[p] = 0;
        end

    task automatic plan_strobe(input int part, input longint at);
        if (at <= cycle + 1 || at < last_planned[part] + 96)
            fail($sformatf("%s strobe planned for cycle %0d, too early", part_name(part), at));
        strobe_plan[part].push_back(at);
        last_planned[part] = at;
    endtask

    always @(posedge clk_core) begin
        #1.0;
        for (int p = 0; p < 4; p++) begin
            longint since;
            afe_rx_valid[p] = 1'b0;
            if (strobe_plan[p].size() > 0 && strobe_plan[p][0] < cycle) begin
                fail($sformatf("%s strobe of cycle %0d missed", part_name(p), strobe_plan[p][0]));
                void'(strobe_plan[p].pop_front());
            end
            if (strobe_plan[p].size() > 0 && strobe_plan[p][0] == cycle) begin
                void'(strobe_plan[p].pop_front());
                afe_rx_valid[p] = 1'b1;
                afe_rx_data[p]  = next_sample(p);
                last_strobe[p]  = cycle;
            end
            since = cycle - last_strobe[p];
            afe_tx_req[p] = (since == 20 || since == 44 || since == 68 || since == 92);
        end
    end

    function automatic int strobes_pending();
        int count;
        count = 0;
        for (int p = 0; p < 4; p++)
            count += strobe_plan[p].size();
        return count;
    endfunction

    // -------------------------------------------------------------------------
    // Port monitors
    // -------------------------------------------------------------------------

    // Sampled mid-cycle, clear of every rising edge
    longint part_strobe_cycle [4];
    longint part_req_cycle    [4];
    int     part_pending      [4];

    initial
        for (int p = 0; p < 4; p++) begin
            part_strobe_cycle[p] = -1;
            part_req_cycle[p]    = -1;
            part_pending[p]      = 0;
        end

    always @(negedge clk_core) begin
        if (monitors_on != 0)
            for (int p = 0; p < 4; p++) begin
                if (part_valid[p]) begin
                    $display("STROBE %0d %0d %0d", p, cycle, int'(signed'(part_data[p])));
                    part_strobe_cycle[p] = cycle;
                end
                if (part_req[p]) begin
                    $display("REQ %0d %0d %0d %0d %0d", p, cycle, part_we[p], part_addr[p], part_wdata[p]);
                    if (part_pending[p] != 0)
                        fail($sformatf("%s register request before the acknowledge of the last", part_name(p)));
                    part_req_cycle[p] = cycle;
                    part_pending[p]   = 1;
                end
                if (part_ack[p]) begin
                    $display("ACK %0d %0d %0d", p, cycle, part_rdata[p]);
                    if (part_pending[p] == 0)
                        fail($sformatf("%s acknowledge with no request", part_name(p)));
                    part_pending[p] = 0;
                end
                if (afe_tx_req[p])
                    $display("TX %0d %0d %0d", p, cycle, int'(signed'(afe_tx_data[p])));
            end
    end

    // A rising acknowledge is shown only for a raised request. The host side
    // registers its inputs, so one host cycle of lag is allowed.
    logic host_req_last;
    logic host_req_older;
    logic host_ack_last;

    initial begin
        host_req_last  = 1'b0;
        host_req_older = 1'b0;
        host_ack_last  = 1'b0;
    end

    always @(posedge clk_host) begin
        if (monitors_on != 0 && host_ack && !host_ack_last && !host_req_last && !host_req_older)
            fail("host_ack rose with no request raised");
        host_req_older = host_req_last;
        host_req_last  = host_req;
        host_ack_last  = host_ack;
    end

    // -------------------------------------------------------------------------
    // Host model
    // -------------------------------------------------------------------------

    localparam int HOST_TIMEOUT = 400;

    int host_count;

    initial begin
        host_req   = 1'b0;
        host_we    = 1'b0;
        host_addr  = '0;
        host_wdata = '0;
        host_count = 0;
    end

    // Returns 1 ns after the given host edge
    task automatic after_edge(input longint edge_number);
        while (host_edges < edge_number) begin
            @(posedge clk_host);
            #1.0;
        end
    endtask

    // Four-phase access whose request is first sampled at host edge
    // raise_edge (0 for the second edge from now)
    task automatic host_access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                               input longint raise_edge, output logic [31:0] result);
        longint ack_edge;
        longint done_edge;
        int     waited;

        if (raise_edge <= host_edges + 1)
            raise_edge = host_edges + 2;
        after_edge(raise_edge - 1);
        host_we    = is_write;
        host_addr  = address;
        host_wdata = data;
        host_req   = 1'b1;

        waited = 0;
        do begin
            after_edge(host_edges + 1);
            waited++;
        end while (!host_ack && waited < HOST_TIMEOUT);
        ack_edge = host_edges;
        result   = host_rdata;
        if (!host_ack)
            fail($sformatf("host %s of %h not acknowledged", is_write ? "write" : "read", address));
        host_req = 1'b0;

        waited = 0;
        do begin
            after_edge(host_edges + 1);
            waited++;
        end while (host_ack && waited < HOST_TIMEOUT);
        done_edge = host_edges;
        if (host_ack)
            fail($sformatf("host acknowledge of %h stuck high", address));

        $display("HOST %0d %0d %0d %0d %0d %0d %0d %0d %0d", host_count, is_write, address, data, result, raise_edge,
                 phase_of(raise_edge), ack_edge, done_edge);
        host_count++;
    endtask

    function automatic logic [15:0] trx_address(input int part, input logic [9:0] register);
        return {4'(part + 1), 2'b00, register};
    endfunction

    task automatic trx_write(input int part, input logic [9:0] register, input logic [15:0] data);
        logic [31:0] unused;
        host_access(1'b1, trx_address(part, register), {16'h0, data}, 0, unused);
    endtask

    task automatic trx_read(input int part, input logic [9:0] register, output logic [15:0] data);
        logic [31:0] word;
        host_access(1'b0, trx_address(part, register), 32'h0, 0, word);
        data = word[15:0];
    endtask

    task automatic select_word(input int part, input int memory, input int word);
        trx_write(part, TRX_COEF_SELECT, {6'h0, 2'(memory), 8'(word)});
    endtask

    task automatic read_word(input int part, input int memory, input int word, output logic [31:0] data);
        logic [15:0] low;
        logic [15:0] high;
        select_word(part, memory, word);
        trx_read(part, TRX_COEF_LOW, low);
        trx_read(part, TRX_COEF_HIGH, high);
        data = {high, low};
    endtask

    task automatic write_word(input int part, input int memory, input int word, input logic [31:0] data);
        select_word(part, memory, word);
        trx_write(part, TRX_COEF_LOW, data[15:0]);
        trx_write(part, TRX_COEF_HIGH, data[31:16]);
    endtask

    // -------------------------------------------------------------------------
    // Crossing calibration
    // -------------------------------------------------------------------------

    // Cycles from the core cycle of the raising host edge to the request at
    // the partition, for each partition and host phase, and from a strobe at
    // the top port to the strobe at the partition
    int crossing [4][PHASES];
    int rx_delay;

    task automatic calibrate();
        logic [31:0] word;
        longint      planned;
        longint      raise_edge;

        // Strobe path, one strobe each
        for (int p = 0; p < 4; p++) begin
            planned = cycle + 20;
            plan_strobe(p, planned);
            while (part_strobe_cycle[p] < planned)
                @(posedge clk_core);
            if (p == 0)
                rx_delay = int'(part_strobe_cycle[p] - planned);
            else if (part_strobe_cycle[p] - planned != rx_delay)
                fail($sformatf("%s strobe reaches the partition %0d cycles after the port, %s %0d", part_name(p),
                               part_strobe_cycle[p] - planned, part_name(0), rx_delay));
        end
        repeat (200)
            @(posedge clk_core);

        // Register path, every phase
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < PHASES; k++) begin
                raise_edge = host_edges + 2;
                while (phase_of(raise_edge) != k)
                    raise_edge++;
                host_access(1'b0, trx_address(p, TRX_ID), 32'h0, raise_edge, word);
                crossing[p][k] = int'(part_req_cycle[p] - cycle_at(edge_time(raise_edge)));
                $display("CROSSING %0d %0d %0d", p, k, crossing[p][k]);
            end
        $display("RX_DELAY %0d", rx_delay);
    endtask

    // -------------------------------------------------------------------------
    // Trials at set positions
    // -------------------------------------------------------------------------

    // Strobes S - 1, S and S + 1 are placed around one timed access so that
    // its request reaches the partition in cycle target of the schedule of
    // S. S - 1 and S + 1 keep the 160 MHz interval, so S - 1 leaves S a host
    // slot of 17 cycles and S leaves one to S + 1.
    localparam int LEAD_INTERVAL  = 112;
    localparam int TRAIL_INTERVAL = 113;
    localparam int SETTLE_CYCLES  = 120;

    int trial_count;

    initial
        trial_count = 0;

    task automatic timed_access(input int part, input logic is_write, input logic [9:0] register,
                                input logic [15:0] data, input int target, input int phase,
                                output logic [15:0] result);
        logic [31:0] word;
        longint      raise_edge;
        longint      zero;
        longint      strobe;

        raise_edge = host_edges + 2;
        forever begin
            if (phase_of(raise_edge) == phase) begin
                zero   = cycle_at(edge_time(raise_edge)) + crossing[part][phase] - target;
                strobe = zero - 1 - rx_delay;
                if (strobe - LEAD_INTERVAL > cycle + 4 && strobe - LEAD_INTERVAL >= last_planned[part] + 112)
                    break;
            end
            raise_edge++;
        end
        plan_strobe(part, strobe - LEAD_INTERVAL);
        plan_strobe(part, strobe);
        plan_strobe(part, strobe + TRAIL_INTERVAL);
        $display("TRIAL %0d %0d %0d %0d %0d %0d %0d %0d", trial_count, part, is_write, register, target, phase,
                 raise_edge, zero);
        trial_count++;

        host_access(is_write, trx_address(part, register), {16'h0, data}, raise_edge, word);
        result = word[15:0];
        if (part_req_cycle[part] - zero != target)
            fail($sformatf("%s request reached cycle %0d of the schedule, not %0d", part_name(part),
                           part_req_cycle[part] - zero, target));

        while (strobe_plan[part].size() > 0 || cycle < last_strobe[part] + rx_delay + 1 + SETTLE_CYCLES)
            @(posedge clk_core);
    endtask

    task automatic write_trial(input int part, input int memory, input int word, input logic [31:0] data,
                               input int target);
        logic [31:0] read_back;
        logic [15:0] unused;
        select_word(part, memory, word);
        trx_write(part, TRX_COEF_LOW, data[15:0]);
        timed_access(part, 1'b1, TRX_COEF_HIGH, data[31:16], target, (trial_count + part) % PHASES, unused);
        read_word(part, memory, word, read_back);
        trx_read(part, TRX_LAST_ERROR, unused);
    endtask

    task automatic read_trial(input int part, input int memory, input int word, input int target);
        logic [15:0] low;
        logic [15:0] high;
        select_word(part, memory, word);
        timed_access(part, 1'b0, TRX_COEF_LOW, 16'h0, target, (trial_count + part) % PHASES, low);
        trx_read(part, TRX_COEF_HIGH, high);
        trx_read(part, TRX_LAST_ERROR, low);
    endtask

    // Positions in the schedule of S. Negative ones fall in the host slot
    // that S closes, 0 to 94 in its work and 95 onward in the slot it opens.
    localparam int EDGE_TARGETS  [23] = '{-24, -12, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 47, 88, 89, 90, 91, 92,
                                          93, 94, 95, 96, 100};
    localparam int FIRST_TARGETS [12] = '{-6, -5, -4, -3, -2, -1, 0, 1, 4, 5, 94, 95};
    localparam int DFE_TARGETS   [15] = '{-6, -5, -4, -3, -2, -1, 0, 1, 86, 87, 88, 89, 90, 94, 95};
    localparam int DFE_FIRST     [11] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2, 94, 95};
    localparam int FFE_TARGETS   [16] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 20, 21, 22, 23, 94, 95};
    localparam int READ_TARGETS  [13] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2, 93, 94, 95, 96};

    // Written values differ in both halves from every value the word held
    function automatic logic [31:0] trial_value(input int memory, input int index);
        logic [31:0] value;
        value = {16'(16'h0011 * (index % 7 + 1)), 16'(16'h1234 + 16'h0101 * index)};
        if (memory == MEMORY_FFE)
            value[7:0] = 8'h00;
        return value;
    endfunction

    task automatic run_trials(input int part);
        foreach (EDGE_TARGETS[i])
            write_trial(part, MEMORY_ECHO, 89, trial_value(MEMORY_ECHO, i), EDGE_TARGETS[i]);
        foreach (FIRST_TARGETS[i])
            write_trial(part, MEMORY_ECHO, 0, trial_value(MEMORY_ECHO, i) >>> 4, FIRST_TARGETS[i]);
        foreach (DFE_TARGETS[i])
            write_trial(part, MEMORY_FEEDBACK, 79, trial_value(MEMORY_FEEDBACK, i), DFE_TARGETS[i]);
        foreach (DFE_FIRST[i])
            write_trial(part, MEMORY_FEEDBACK, 0, trial_value(MEMORY_FEEDBACK, i + 3), DFE_FIRST[i]);
        foreach (FFE_TARGETS[i])
            write_trial(part, MEMORY_FFE, 15, trial_value(MEMORY_FFE, i), FFE_TARGETS[i]);
        foreach (FFE_TARGETS[i])
            write_trial(part, MEMORY_FFE, 0, 32'h3F80_0000 + 32'h0001_0100 * i, FFE_TARGETS[i]);
        foreach (READ_TARGETS[i])
            read_trial(part, MEMORY_ECHO, 89, READ_TARGETS[i]);
        foreach (READ_TARGETS[i])
            read_trial(part, MEMORY_FEEDBACK, 79, READ_TARGETS[i]);
        foreach (READ_TARGETS[i])
            read_trial(part, MEMORY_FFE, 15, READ_TARGETS[i]);
    endtask

    // -------------------------------------------------------------------------
    // Free-running accesses in continuous traffic
    // -------------------------------------------------------------------------

    // Every partition takes strobes 112 and 113 cycles apart, each offset by
    // a quarter symbol from the last, while the host reads and writes words
    // of every memory with no timing of its own. The run is longer than the
    // echo span, so that every tap has history to adapt from in the trials.
    localparam int TRAFFIC_SYMBOLS = 100;

    task automatic run_traffic();
        logic [31:0] word;
        longint      start;
        int          step;

        start = cycle + 40;
        for (int p = 0; p < 4; p++)
            for (int n = 0; n < TRAFFIC_SYMBOLS; n++)
                plan_strobe(p, start + 28 * p + 112 * n + n / 5);
        step = 0;
        while (strobes_pending() > 0) begin
            int part;
            part = step % 4;
            case ((step / 4) % 6)
                0: read_word(part, MEMORY_ECHO, (step * 7) % 90, word);
                1: write_word(part, MEMORY_ECHO, (step * 11) % 90, 32'h0000_0400 * (step % 5) - 32'h0000_0800);
                2: read_word(part, MEMORY_FEEDBACK, (step * 13) % 81, word);
                3: write_word(part, MEMORY_FEEDBACK, (step * 5) % 80, {26'(step * 3) - 26'd40, 6'h01});
                4: read_word(part, MEMORY_FFE, step % 16, word);
                default: write_word(part, MEMORY_FFE, 1 + step % 15, {24'(step) - 24'd20, 8'h00});
            endcase
            step++;
        end
        for (int p = 0; p < 4; p++)
            while (cycle < last_strobe[p] + rx_delay + 1 + SETTLE_CYCLES)
                @(posedge clk_core);
    endtask

    // -------------------------------------------------------------------------
    // Final state
    // -------------------------------------------------------------------------

    localparam logic [9:0] FINAL_REGISTERS [6] = '{TRX_STATUS, TRX_SYMBOL_CYCLES, TRX_OVERRUN, TRX_ERROR_LEVEL,
                                                   TRX_SYMBOL_COUNT, TRX_LAST_ERROR};

    task automatic read_final(input int part, input int all_words);
        logic [31:0] word;
        logic [15:0] value;
        for (int k = 0; k < 90; k++)
            if (all_words != 0 || k % 8 == 1 || k == 89)
                read_word(part, MEMORY_ECHO, k, word);
        for (int k = 0; k <= 80; k++)
            if (all_words != 0 || k % 8 == 3 || k == 79)
                read_word(part, MEMORY_FEEDBACK, k, word);
        for (int k = 0; k < 16; k++)
            read_word(part, MEMORY_FFE, k, word);
        foreach (FINAL_REGISTERS[i])
            trx_read(part, FINAL_REGISTERS[i], value);
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    localparam logic [11:0] TOP_LOOP_TIMING  = 12'h007;
    localparam logic [31:0] TIMING_160       = 32'h00E4_0070;
    localparam logic [15:0] CONTROL_TRAINING = CONTROL_ENABLE | CONTROL_ADAPT_FFE | CONTROL_ADAPT_ECHO
                                             | CONTROL_ADAPT_FBF;

    initial begin
        logic [31:0] word;

        rst_core_n = 1'b1;
        rst_host_n = 1'b1;
        #0.1;
        rst_core_n = 1'b0;
        rst_host_n = 1'b0;
        repeat (8)
            @(posedge clk_host);
        #3.1;
        rst_host_n = 1'b1;
        @(posedge clk_core);
        #1.3;
        rst_core_n = 1'b1;
        repeat (8)
            @(posedge clk_core);
        monitors_on = 1;

        // Clock plan
        host_access(1'b1, {4'h0, TOP_LOOP_TIMING}, TIMING_160, 0, word);
        host_access(1'b0, {4'h0, TOP_LOOP_TIMING}, 32'h0, 0, word);
        if (word != TIMING_160)
            fail($sformatf("LOOP_TIMING reads %h after a write of %h", word, TIMING_160));
        $display("LOOP_TIMING %h", word);

        for (int p = 0; p < 4; p++)
            trx_write(p, TRX_CONTROL, CONTROL_TRAINING);
        calibrate();

        run_traffic();
        for (int p = 0; p < 4; p++)
            run_trials(p);
        for (int p = 0; p < 4; p++)
            read_final(p, (p == PART_N0 || p == PART_N1) ? 1 : 0);

        $display("COEF160 END %0d", errors);
        $finish;
    end

endmodule
