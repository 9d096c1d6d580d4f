// -----------------------------------------------------------------------------
// trx_reset_tb.sv    Partition control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trx_reset_tb #(
    parameter int SCAN_WIDTH = 5
);

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------

    localparam realtime CORE_PERIOD = 7.142;
    localparam int      SYMBOL      = 98;

    logic clk_core   = 1'b0;
    logic rst_core_n = 1'b0;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic [13:0]           afe_rx_data;
    logic                  afe_rx_valid;
    logic [11:0]           afe_tx_data;
    logic                  afe_tx_req;
    logic [3:0]            rx_bits;
    logic                  rx_bits_valid;
    logic                  tx_bits_req;
    logic                  reg_req;
    logic [9:0]            reg_addr;
    logic [15:0]           reg_rdata;
    logic                  reg_ack;
    logic [15:0]           ted_value;
    logic                  ted_valid;
    logic                  mbist_done;
    logic                  mbist_fail;
    logic [SCAN_WIDTH-1:0] scan_out;

    trx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .cfg_customer  (1'b0),
        .afe_rx_data   (afe_rx_data),
        .afe_rx_valid  (afe_rx_valid),
        .afe_tx_data   (afe_tx_data),
        .afe_tx_req    (afe_tx_req),
        .rx_bits       (rx_bits),
        .rx_bits_valid (rx_bits_valid),
        .tx_bits       (4'd0),
        .tx_bits_req   (tx_bits_req),
        .reg_req       (reg_req),
        .reg_we        (1'b0),
        .reg_addr      (reg_addr),
        .reg_wdata     (16'd0),
        .reg_rdata     (reg_rdata),
        .reg_ack       (reg_ack),
        .ted_value     (ted_value),
        .ted_valid     (ted_valid),
        .mbist_start   (1'b0),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       ({SCAN_WIDTH{1'b0}}),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Probes
    // -------------------------------------------------------------------------

    logic checking = 1'b0;

    reset_x_probe #(.NAME("afe_tx_data"), .WIDTH(12))      u_tx_data   (clk_core, checking, afe_tx_data);
    reset_x_probe #(.NAME("ted_valid"))                    u_ted       (clk_core, checking, ted_valid);
    reset_x_probe #(.NAME("rx_bits_valid"))                u_rx        (clk_core, checking, rx_bits_valid);
    reset_x_probe #(.NAME("tx_bits_req"))                  u_tx        (clk_core, checking, tx_bits_req);
    reset_x_probe #(.NAME("reg_ack"))                      u_ack       (clk_core, checking, reg_ack);
    reset_x_probe #(.NAME("mbist_done"))                   u_done      (clk_core, checking, mbist_done);
    reset_x_probe #(.NAME("mbist_fail"))                   u_fail      (clk_core, checking, mbist_fail);
    reset_x_probe #(.NAME("scan_out"), .WIDTH(SCAN_WIDTH)) u_scan_out  (clk_core, checking, scan_out);

    // -------------------------------------------------------------------------
    // Receive strobes and transmit requests
    // -------------------------------------------------------------------------

    logic stimulus = 1'b0;
    int   cycle    = 0;

    always @(posedge clk_core) begin
        cycle <= stimulus ? (cycle == SYMBOL - 1 ? 0 : cycle + 1) : 0;
        afe_rx_valid <= stimulus && cycle == 0;
        afe_tx_req   <= stimulus && cycle % (SYMBOL / 4) == 10;
    end

    // -------------------------------------------------------------------------
    // Register reads
    // -------------------------------------------------------------------------

    task automatic expect_read(input logic [9:0] address, input logic [15:0] mask, input logic [15:0] expected);
        int waited;

        @(posedge clk_core);
        reg_addr <= address;
        reg_req  <= 1'b1;
        @(posedge clk_core);
        reg_req  <= 1'b0;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 100) begin
            @(posedge clk_core);
            waited++;
        end
        if (reg_ack !== 1'b1)
            $error("no acknowledge for a read of 0x%03h", address);
        else if ($isunknown(reg_rdata & mask) || (reg_rdata & mask) !== expected)
            $error("read of 0x%03h gave 0x%04h, expected 0x%04h under mask 0x%04h", address, reg_rdata, expected,
                   mask);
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
        afe_rx_valid = 1'b0;
        afe_tx_req   = 1'b0;
        reg_req      = 1'b0;
        reg_addr     = '0;

        repeat (16) @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b1;
        checking   = 1'b1;
        $display("RESET_X release at %0.3f ns", $realtime);

        repeat (clear_cycles) @(posedge clk_core);
        stimulus = 1'b1;
        expect_read(10'h000, 16'hFFFF, 16'h7258);

        // Clear pass over
        expect_read(10'h002, 16'h0001, 16'h0000);
        repeat (run_cycles) @(posedge clk_core);

        $display("RESET_X end at %0.3f ns", $realtime);
        $finish;
    end

endmodule
