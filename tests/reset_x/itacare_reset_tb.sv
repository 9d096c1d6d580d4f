// -----------------------------------------------------------------------------
// itacare_reset_tb.sv    Top control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module itacare_reset_tb #(
    parameter int SCAN_WIDTH = 24
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam realtime CORE_PERIOD = 7.142;
    localparam realtime HOST_PERIOD = 40.0;
    localparam realtime SCAN_PERIOD = 40.0;
    localparam int      SYMBOL      = 98;

    logic clk_core   = 1'b0;
    logic clk_host   = 1'b0;
    logic clk_scan   = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_host_n = 1'b0;

    logic core_clock_on = 1'b1;

    always #(CORE_PERIOD / 2.0) clk_core = core_clock_on ? ~clk_core : 1'b0;

    initial begin
        #13.3;
        forever #(HOST_PERIOD / 2.0) clk_host = ~clk_host;
    end

    initial begin
        #5.0;
        forever #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic [3:0][13:0]       afe_rx_data;
    logic [3:0]             afe_rx_valid;
    logic [3:0][11:0]       afe_tx_data;
    logic [3:0]             afe_tx_req;
    logic [11:0]            phase_cmd;
    logic                   phase_valid;
    logic                   host_req;
    logic                   host_we;
    logic [15:0]            host_addr;
    logic [31:0]            host_wdata;
    logic [31:0]            host_rdata;
    logic                   host_ack;
    logic [SCAN_WIDTH-1:0]  scan_out;

    itacare dut (
        .clk_core        (clk_core),
        .clk_host        (clk_host),
        .clk_scan        (clk_scan),
        .rst_core_n      (rst_core_n),
        .rst_host_n      (rst_host_n),
        .afe_n0_rx_data  (afe_rx_data[0]),
        .afe_n0_rx_valid (afe_rx_valid[0]),
        .afe_n0_tx_data  (afe_tx_data[0]),
        .afe_n0_tx_req   (afe_tx_req[0]),
        .afe_n1_rx_data  (afe_rx_data[1]),
        .afe_n1_rx_valid (afe_rx_valid[1]),
        .afe_n1_tx_data  (afe_tx_data[1]),
        .afe_n1_tx_req   (afe_tx_req[1]),
        .afe_c0_rx_data  (afe_rx_data[2]),
        .afe_c0_rx_valid (afe_rx_valid[2]),
        .afe_c0_tx_data  (afe_tx_data[2]),
        .afe_c0_tx_req   (afe_tx_req[2]),
        .afe_c1_rx_data  (afe_rx_data[3]),
        .afe_c1_rx_valid (afe_rx_valid[3]),
        .afe_c1_tx_data  (afe_tx_data[3]),
        .afe_c1_tx_req   (afe_tx_req[3]),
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
        .scan_in         ({SCAN_WIDTH{1'b0}}),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------------
    // Probes
    // -------------------------------------------------------------------------

    logic checking = 1'b0;

    reset_x_probe #(.NAME("phase_valid"))                 u_phase_valid (clk_core, checking, phase_valid);
    reset_x_probe #(.NAME("phase_cmd"), .WIDTH(12))       u_phase_cmd   (clk_core, checking, phase_cmd);
    reset_x_probe #(.NAME("host_ack"))                    u_host_ack    (clk_core, checking, host_ack);
    reset_x_probe #(.NAME("afe_n0_tx_data"), .WIDTH(12))  u_tx_n0       (clk_core, checking, afe_tx_data[0]);
    reset_x_probe #(.NAME("afe_n1_tx_data"), .WIDTH(12))  u_tx_n1       (clk_core, checking, afe_tx_data[1]);
    reset_x_probe #(.NAME("afe_c0_tx_data"), .WIDTH(12))  u_tx_c0       (clk_core, checking, afe_tx_data[2]);
    reset_x_probe #(.NAME("afe_c1_tx_data"), .WIDTH(12))  u_tx_c1       (clk_core, checking, afe_tx_data[3]);
    reset_x_probe #(.NAME("scan_out"), .WIDTH(SCAN_WIDTH)) u_scan_out   (clk_core, checking, scan_out);

    // Synchronized core resets at the partition pins
    reset_x_probe #(.NAME("u_trx_n0.rst_core_n"))     u_n0_rst   (clk_core, checking, dut.u_trx_n0.rst_core_n);
    reset_x_probe #(.NAME("u_trx_n1.rst_core_n"))     u_n1_rst   (clk_core, checking, dut.u_trx_n1.rst_core_n);
    reset_x_probe #(.NAME("u_trx_c0.rst_core_n"))     u_c0_rst   (clk_core, checking, dut.u_trx_c0.rst_core_n);
    reset_x_probe #(.NAME("u_trx_c1.rst_core_n"))     u_c1_rst   (clk_core, checking, dut.u_trx_c1.rst_core_n);

    // Partition ports seen from the top
    reset_x_probe #(.NAME("u_trx_n0.ted_valid"))      u_n0_ted   (clk_core, checking, dut.u_trx_n0.ted_valid);
    reset_x_probe #(.NAME("u_trx_n0.rx_bits_valid"))  u_n0_rx    (clk_core, checking, dut.u_trx_n0.rx_bits_valid);
    reset_x_probe #(.NAME("u_trx_n0.tx_bits_req"))    u_n0_tx    (clk_core, checking, dut.u_trx_n0.tx_bits_req);
    reset_x_probe #(.NAME("u_trx_n0.reg_ack"))        u_n0_ack   (clk_core, checking, dut.u_trx_n0.reg_ack);
    reset_x_probe #(.NAME("u_trx_n0.mbist_done"))     u_n0_done  (clk_core, checking, dut.u_trx_n0.mbist_done);
    reset_x_probe #(.NAME("u_trx_n0.mbist_fail"))     u_n0_fail  (clk_core, checking, dut.u_trx_n0.mbist_fail);

    reset_x_probe #(.NAME("u_trx_n1.ted_valid"))      u_n1_ted   (clk_core, checking, dut.u_trx_n1.ted_valid);
    reset_x_probe #(.NAME("u_trx_n1.rx_bits_valid"))  u_n1_rx    (clk_core, checking, dut.u_trx_n1.rx_bits_valid);
    reset_x_probe #(.NAME("u_trx_n1.tx_bits_req"))    u_n1_tx    (clk_core, checking, dut.u_trx_n1.tx_bits_req);
    reset_x_probe #(.NAME("u_trx_n1.reg_ack"))        u_n1_ack   (clk_core, checking, dut.u_trx_n1.reg_ack);
    reset_x_probe #(.NAME("u_trx_n1.mbist_done"))     u_n1_done  (clk_core, checking, dut.u_trx_n1.mbist_done);
    reset_x_probe #(.NAME("u_trx_n1.mbist_fail"))     u_n1_fail  (clk_core, checking, dut.u_trx_n1.mbist_fail);

    reset_x_probe #(.NAME("u_trx_c0.ted_valid"))      u_c0_ted   (clk_core, checking, dut.u_trx_c0.ted_valid);
    reset_x_probe #(.NAME("u_trx_c0.rx_bits_valid"))  u_c0_rx    (clk_core, checking, dut.u_trx_c0.rx_bits_valid);
    reset_x_probe #(.NAME("u_trx_c0.tx_bits_req"))    u_c0_tx    (clk_core, checking, dut.u_trx_c0.tx_bits_req);
    reset_x_probe #(.NAME("u_trx_c0.reg_ack"))        u_c0_ack   (clk_core, checking, dut.u_trx_c0.reg_ack);
    reset_x_probe #(.NAME("u_trx_c0.mbist_done"))     u_c0_done  (clk_core, checking, dut.u_trx_c0.mbist_done);
    reset_x_probe #(.NAME("u_trx_c0.mbist_fail"))     u_c0_fail  (clk_core, checking, dut.u_trx_c0.mbist_fail);

    reset_x_probe #(.NAME("u_trx_c1.ted_valid"))      u_c1_ted   (clk_core, checking, dut.u_trx_c1.ted_valid);
    reset_x_probe #(.NAME("u_trx_c1.rx_bits_valid"))  u_c1_rx    (clk_core, checking, dut.u_trx_c1.rx_bits_valid);
    reset_x_probe #(.NAME("u_trx_c1.tx_bits_req"))    u_c1_tx    (clk_core, checking, dut.u_trx_c1.tx_bits_req);
    reset_x_probe #(.NAME("u_trx_c1.reg_ack"))        u_c1_ack   (clk_core, checking, dut.u_trx_c1.reg_ack);
    reset_x_probe #(.NAME("u_trx_c1.mbist_done"))     u_c1_done  (clk_core, checking, dut.u_trx_c1.mbist_done);
    reset_x_probe #(.NAME("u_trx_c1.mbist_fail"))     u_c1_fail  (clk_core, checking, dut.u_trx_c1.mbist_fail);

    // -------------------------------------------------------------------------
    // Receive strobes and transmit requests
    // -------------------------------------------------------------------------

    logic stimulus = 1'b0;
    int   cycle    = 0;

    always @(posedge clk_core) begin
        cycle <= stimulus ? (cycle == SYMBOL - 1 ? 0 : cycle + 1) : 0;
        afe_rx_valid <= {4{stimulus && cycle == 0}};
        afe_tx_req   <= {4{stimulus && cycle % (SYMBOL / 4) == 10}};
    end

    // -------------------------------------------------------------------------
    // Host access
    // -------------------------------------------------------------------------

    task automatic host_read(input logic [15:0] address, output logic [31:0] data);
        int waited;

        @(posedge clk_host);
        host_we   <= 1'b0;
        host_addr <= address;
        host_req  <= 1'b1;
        waited = 0;
        while (host_ack !== 1'b1 && waited < 200) begin
            @(posedge clk_host);
            waited++;
        end
        data = host_rdata;
        if (host_ack !== 1'b1) begin
            $error("no acknowledge for a read of 0x%04h", address);
            data = 'x;
        end
        host_req <= 1'b0;
        waited = 0;
        while (host_ack !== 1'b0 && waited < 200) begin
            @(posedge clk_host);
            waited++;
        end
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
        logic [31:0] data;

        host_read(address, data);
        if ($isunknown(data & mask) || (data & mask) !== expected)
            $error("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    int clear_cycles = 300;
    int run_cycles   = 300;

    initial begin
        void'($value$plusargs("clear_cycles=%d", clear_cycles));
        void'($value$plusargs("run_cycles=%d", run_cycles));
        afe_rx_data  = '0;
        afe_rx_valid = '0;
        afe_tx_req   = '0;
        host_req     = 1'b0;
        host_we      = 1'b0;
        host_addr    = '0;
        host_wdata   = '0;

        // The core reset is asserted asynchronously, so it must also work
        // when clk_core starts only after the release, as from a synthesizer
        // that locks late. No edge then reaches the synchronizers in reset.
        if ($test$plusargs("core_clock_after_reset")) begin
            core_clock_on = 1'b0;
            #(16 * CORE_PERIOD);
            rst_core_n = 1'b1;
            rst_host_n = 1'b1;
            checking   = 1'b1;
            #(CORE_PERIOD);
            core_clock_on = 1'b1;
        end else begin
            repeat (16) @(posedge clk_core);
            #1.0;
            rst_core_n = 1'b1;
            rst_host_n = 1'b1;
            checking   = 1'b1;
        end
        $display("RESET_X release at %0.3f ns", $realtime);

        repeat (clear_cycles) @(posedge clk_core);
        stimulus = 1'b1;
        expect_read(16'h0000, 32'hFFFF_FFFF, 32'h4954_4131);
        expect_read(16'h1000, 32'hFFFF_FFFF, 32'h0000_7258);
        expect_read(16'h4000, 32'hFFFF_FFFF, 32'h0000_7258);

        // Clear pass over in every partition
        expect_read(16'h1002, 32'h0000_0001, 32'h0000_0000);
        expect_read(16'h2002, 32'h0000_0001, 32'h0000_0000);
        expect_read(16'h3002, 32'h0000_0001, 32'h0000_0000);
        expect_read(16'h4002, 32'h0000_0001, 32'h0000_0000);
        repeat (run_cycles) @(posedge clk_core);

        $display("RESET_X end at %0.3f ns", $realtime);
        $finish;
    end

endmodule
