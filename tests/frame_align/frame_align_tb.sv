// -----------------------------------------------------------------------------
// frame_align_tb.sv    Frame alignment of direction 0 at the top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module frame_align_tb;

    localparam int          FRAME_NIBBLES    = 2852;
    localparam int          MAX_SYMBOLS      = 420000;
    localparam int          SYMBOL_CYCLES    = 98;
    localparam int          POLL_SYMBOLS     = 64;
    localparam int          HOST_TIMEOUT     = 4000;
    localparam logic [15:0] TOP_CONTROL      = 16'h0001;
    localparam logic [15:0] TOP_JB_START     = 16'h0006;
    localparam logic [15:0] TOP_FRAME_STATUS = 16'h0008;
    localparam logic [9:0]  TRX_CONTROL      = 10'h001;
    localparam logic [15:0] DATA_MODE        = 16'h0003;
    localparam logic [31:0] END_OF_FILE      = 32'hDEAD_BEEF;

    // Transmit requests, cycles after the receive strobe
    localparam int REQUEST_OFFSET [4] = '{20, 44, 68, 92};

    logic        clk_core = 1'b0;
    logic        clk_host = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_host_n = 1'b0;

    logic [3:0][13:0] afe_rx_data;
    logic             afe_rx_valid;
    logic [3:0][11:0] afe_tx_data;
    logic             afe_tx_req;
    logic [11:0]      phase_cmd;
    logic             phase_valid;

    logic        host_req;
    logic        host_we;
    logic [15:0] host_addr;
    logic [31:0] host_wdata;
    logic [31:0] host_rdata;
    logic        host_ack;
    logic [23:0] scan_out;

    itacare u_dut (
        .clk_core        (clk_core),
        .clk_host        (clk_host),
        .clk_scan        (1'b0),
        .rst_core_n      (rst_core_n),
        .rst_host_n      (rst_host_n),
        .afe_n0_rx_data  (afe_rx_data[0]),
        .afe_n0_rx_valid (afe_rx_valid),
        .afe_n0_tx_data  (afe_tx_data[0]),
        .afe_n0_tx_req   (afe_tx_req),
        .afe_n1_rx_data  (afe_rx_data[1]),
        .afe_n1_rx_valid (afe_rx_valid),
        .afe_n1_tx_data  (afe_tx_data[1]),
        .afe_n1_tx_req   (afe_tx_req),
        .afe_c0_rx_data  (afe_rx_data[2]),
        .afe_c0_rx_valid (afe_rx_valid),
        .afe_c0_tx_data  (afe_tx_data[2]),
        .afe_c0_tx_req   (afe_tx_req),
        .afe_c1_rx_data  (afe_rx_data[3]),
        .afe_c1_rx_valid (afe_rx_valid),
        .afe_c1_tx_data  (afe_tx_data[3]),
        .afe_c1_tx_req   (afe_tx_req),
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
        .scan_in         (24'h0),
        .scan_out        (scan_out)
    );

    always #3.571 clk_core = ~clk_core;
    always #20.0 clk_host = ~clk_host;

    // -------------------------------------------------------------------------
    // Line samples
    // -------------------------------------------------------------------------

    logic [31:0] line_n0 [MAX_SYMBOLS];
    logic [31:0] line_n1 [MAX_SYMBOLS];
    logic [31:0] line_c0 [MAX_SYMBOLS];
    logic [31:0] line_c1 [MAX_SYMBOLS];
    int          line_length;
    string       line_folder;

    task automatic load_lines();
        for (int i = 0; i < MAX_SYMBOLS; i++)
            line_n0[i] = END_OF_FILE;
        $readmemh({line_folder, "/line_n0.hex"}, line_n0);
        $readmemh({line_folder, "/line_n1.hex"}, line_n1);
        $readmemh({line_folder, "/line_c0.hex"}, line_c0);
        $readmemh({line_folder, "/line_c1.hex"}, line_c1);
        line_length = 0;
        while (line_length < MAX_SYMBOLS && line_n0[line_length] != END_OF_FILE)
            line_length++;
    endtask

    // -------------------------------------------------------------------------
    // AFE
    // -------------------------------------------------------------------------

    longint cycle;
    int     countdown;
    int     strobes;
    int     afe_on;
    longint request_times [$];

    initial begin
        cycle        = 0;
        countdown    = SYMBOL_CYCLES;
        strobes      = 0;
        afe_on       = 0;
        afe_rx_data  = '0;
        afe_rx_valid = 1'b0;
        afe_tx_req   = 1'b0;
    end

    always @(posedge clk_core) begin
        cycle++;
        afe_rx_valid <= 1'b0;
        if (afe_on != 0) begin
            countdown--;
            if (countdown == 0) begin
                countdown = SYMBOL_CYCLES;
                if (strobes < line_length)
                    afe_rx_data <= {line_c1[strobes][13:0], line_c0[strobes][13:0], line_n1[strobes][13:0],
                                    line_n0[strobes][13:0]};
                else
                    afe_rx_data <= '0;
                afe_rx_valid <= 1'b1;
                strobes++;
                foreach (REQUEST_OFFSET[i])
                    request_times.push_back(cycle + REQUEST_OFFSET[i]);
            end
        end
        if (request_times.size() > 0 && request_times[0] == cycle) begin
            void'(request_times.pop_front());
            afe_tx_req <= 1'b1;
        end else begin
            afe_tx_req <= 1'b0;
        end
    end

    task automatic wait_symbols(input int count);
        int target;
        target = strobes + count;
        while (strobes < target)
            @(posedge clk_core);
    endtask

    // -------------------------------------------------------------------------
    // Host
    // -------------------------------------------------------------------------

    int failures;

    function automatic void fail(input string text);
        $display("ERROR %s", text);
        failures++;
    endfunction

    initial begin
        host_req   = 1'b0;
        host_we    = 1'b0;
        host_addr  = '0;
        host_wdata = '0;
        failures   = 0;
    end

    task automatic host_edge();
        @(posedge clk_host);
        #1.0;
    endtask

    task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] result);
        int waited;
        host_edge();
        host_we    = write;
        host_addr  = address;
        host_wdata = data;
        host_req   = 1'b1;
        waited     = 0;
        do begin
            host_edge();
            waited++;
        end while (!host_ack && waited < HOST_TIMEOUT);
        result   = host_rdata;
        host_req = 1'b0;
        if (!host_ack)
            fail($sformatf("host access of %h not acknowledged", address));
        waited = 0;
        do begin
            host_edge();
            waited++;
        end while (host_ack && waited < HOST_TIMEOUT);
    endtask

    task automatic top_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        host_access(1'b1, address, data, unused);
    endtask

    task automatic top_read(input logic [15:0] address, output logic [31:0] data);
        host_access(1'b0, address, 32'h0, data);
    endtask

    // -------------------------------------------------------------------------
    // Jitter buffer writes of direction 0
    // -------------------------------------------------------------------------

    int writes;

    initial writes = 0;

    always @(posedge clk_core)
        if (rst_core_n && u_dut.jb_wr_req[0]) begin
            $display("WRITE %0d %04h", strobes, u_dut.jb_wr_data[0]);
            writes++;
        end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    int          enable_symbol;
    int          frame_limit;
    int          settle_frames;
    int          symbols;
    int          quiet_since;
    logic [31:0] status;
    logic [31:0] last_status;

    initial begin
        line_folder   = ".";
        enable_symbol = 100;
        frame_limit   = 20;
        settle_frames = 6;
        void'($value$plusargs("lines=%s", line_folder));
        void'($value$plusargs("enable_symbol=%d", enable_symbol));
        void'($value$plusargs("frame_limit=%d", frame_limit));
        void'($value$plusargs("settle_frames=%d", settle_frames));
        load_lines();
        if (line_length < enable_symbol + frame_limit * FRAME_NIBBLES)
            fail($sformatf("line of %0d symbols is shorter than the run", line_length));

        // reset
        repeat (8) @(posedge clk_host);
        #3.1;
        rst_host_n = 1'b1;
        @(posedge clk_core);
        #1.3;
        rst_core_n = 1'b1;
        repeat (200) @(posedge clk_core);

        // partitions in data mode, frames off
        top_write(TOP_JB_START, 32'd8);
        top_write(TOP_CONTROL, 32'h1);
        for (int p = 0; p < 4; p++)
            top_write({4'(p + 1), 2'b00, TRX_CONTROL}, {16'h0, DATA_MODE});
        afe_on = 1;

        // frames on at the chosen symbol
        while (strobes < enable_symbol)
            @(posedge clk_core);
        top_write(TOP_CONTROL, 32'h3);
        $display("ENABLE %0d", strobes);

        // Poll until in sync with no CRC error and no loss for the settle
        // frames, or until the frame limit
        symbols     = 0;
        quiet_since = -1;
        last_status = '0;
        while (symbols < frame_limit * FRAME_NIBBLES) begin
            wait_symbols(POLL_SYMBOLS);
            symbols += POLL_SYMBOLS;
            top_read(TOP_FRAME_STATUS, status);
            $display("STATUS %0d %08h", strobes, status);
            if (status[0] && status[31:8] == last_status[31:8] && last_status[0]) begin
                if (quiet_since < 0)
                    quiet_since = symbols;
            end else begin
                quiet_since = -1;
            end
            last_status = status;
            if (quiet_since >= 0 && symbols - quiet_since >= settle_frames * FRAME_NIBBLES)
                break;
        end
        $display("END %0d writes %0d failures %0d", strobes, writes, failures);
        $finish;
    end

endmodule
