// -----------------------------------------------------------------------------
// trx.sv    Transceiver partition
// -----------------------------------------------------------------------------

module trx #(
    parameter int FBF_TAPS = 80
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        cfg_customer,

    input  logic [13:0] afe_rx_data,
    input  logic        afe_rx_valid,
    output logic [11:0] afe_tx_data,
    input  logic        afe_tx_req,

    output logic [3:0]  rx_bits,
    output logic        rx_bits_valid,
    input  logic [3:0]  tx_bits,
    output logic        tx_bits_req,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [9:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    output logic        reg_ack,

    output logic [15:0] ted_value,
    output logic        ted_valid,

    input  logic        mbist_start,
    output logic        mbist_done,
    output logic        mbist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_en,
    output logic [4:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    logic       sym_start;
    logic       accept;
    logic       host_slot;
    logic       clear_active;
    logic [7:0] clear_addr;
    logic       stopped;
    logic       work_done;
    logic [7:0] work_cycles;
    logic       overrun;
    logic       rx_strobe;
    logic       busy_echo;
    logic       busy_fbf;
    logic       busy_ffe;
    logic       busy_dec;

    // -------------------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------------------

    logic        enable;
    logic        data_mode;
    logic        adapt_ffe;
    logic        adapt_echo;
    logic        adapt_fbf;
    logic        ted_enable;
    logic [4:0]  mu_ffe;
    logic [4:0]  mu_echo;
    logic [4:0]  mu_fbf;
    logic [15:0] lock_threshold;

    // -------------------------------------------------------------------------
    // Datapath
    // -------------------------------------------------------------------------

    logic [15:0] xc;
    logic        xc_valid;
    logic [13:0] y_wrapped;
    logic        y_valid;
    logic [5:0]  d_cur;
    logic [15:0] err_prev;
    logic [15:0] last_error;
    logic [15:0] error_level;
    logic        lock;
    logic [15:0] echo_replica;
    logic [15:0] ffe_c0;
    logic [35:0] ffe_partial;
    logic [15:0] dfe_sum;
    logic [15:0] hist_data;
    logic        hist_valid;
    logic [5:0]  tx_level;
    logic        tx_level_valid;
    logic [15:0] tx_v;
    logic        tx_v_valid;
    logic        underrun;

    // -------------------------------------------------------------------------
    // Coefficient access
    // -------------------------------------------------------------------------

    logic        coef_we;
    logic [7:0]  coef_addr;
    logic [31:0] coef_wdata;
    logic        coef_req_echo;
    logic        coef_req_fbf;
    logic        coef_req_ffe;
    logic        coef_ack_echo;
    logic        coef_ack_fbf;
    logic        coef_ack_ffe;
    logic [31:0] coef_rdata_echo;
    logic [31:0] coef_rdata_fbf;
    logic [31:0] coef_rdata_ffe;

    // -------------------------------------------------------------------------
    // Memory BIST
    // -------------------------------------------------------------------------

    logic        stop_req;
    logic        clear_req;
    logic        bist_busy;
    logic        bist_en;
    logic        bist_a_men;
    logic        bist_a_ren;
    logic        bist_a_wen;
    logic [7:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic        bist_b_men;
    logic        bist_b_ren;
    logic        bist_b_wen;
    logic [7:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic [31:0] echo_coef_a_dout;
    logic [31:0] echo_coef_b_dout;
    logic [15:0] echo_hist_a_dout;
    logic [15:0] echo_hist_b_dout;
    logic [31:0] fbf_coef_a_dout;
    logic [31:0] fbf_coef_b_dout;

    // -------------------------------------------------------------------------
    // Receive front end
    // -------------------------------------------------------------------------

    rx_front u_rx (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .afe_rx_data    (afe_rx_data),
        .afe_rx_valid   (afe_rx_valid),
        .sym_start      (sym_start),
        .cfg_customer   (cfg_customer),
        .data_mode      (data_mode),
        .ted_enable     (ted_enable),
        .lock_threshold (lock_threshold),
        .echo_replica   (echo_replica),
        .ffe_c0         (ffe_c0),
        .ffe_partial    (ffe_partial),
        .dfe_sum        (dfe_sum),
        .rx_strobe      (rx_strobe),
        .xc             (xc),
        .xc_valid       (xc_valid),
        .y_wrapped      (y_wrapped),
        .y_valid        (y_valid),
        .d_cur          (d_cur),
        .err_prev       (err_prev),
        .last_error     (last_error),
        .error_level    (error_level),
        .lock           (lock),
        .ted_value      (ted_value),
        .ted_valid      (ted_valid)
    );

    // -------------------------------------------------------------------------
    // Feed-forward equalizer
    // -------------------------------------------------------------------------

    ffe u_ffe (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .sym_start   (sym_start),
        .xc          (xc),
        .xc_valid    (xc_valid),
        .err_prev    (err_prev),
        .adapt       (adapt_ffe),
        .mu          (mu_ffe),
        .host_slot   (host_slot),
        .coef_req    (coef_req_ffe),
        .coef_we     (coef_we),
        .coef_addr   (coef_addr),
        .coef_wdata  (coef_wdata),
        .coef_ack    (coef_ack_ffe),
        .coef_rdata  (coef_rdata_ffe),
        .ffe_c0      (ffe_c0),
        .ffe_partial (ffe_partial),
        .busy        (busy_ffe)
    );

    // -------------------------------------------------------------------------
    // Echo canceller
    // -------------------------------------------------------------------------

    echo_canceller u_echo (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .sym_start    (sym_start),
        .adapt        (adapt_echo),
        .mu           (mu_echo),
        .err_prev     (err_prev),
        .tx_v         (tx_v),
        .tx_v_valid   (tx_v_valid),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .host_slot    (host_slot),
        .coef_req     (coef_req_echo),
        .coef_we      (coef_we),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_ack     (coef_ack_echo),
        .coef_rdata   (coef_rdata_echo),
        .bist_en      (bist_en),
        .bist_a_men   (bist_a_men),
        .bist_a_ren   (bist_a_ren),
        .bist_a_wen   (bist_a_wen),
        .bist_a_addr  (bist_a_addr),
        .bist_a_din   (bist_a_din),
        .bist_b_men   (bist_b_men),
        .bist_b_ren   (bist_b_ren),
        .bist_b_wen   (bist_b_wen),
        .bist_b_addr  (bist_b_addr),
        .bist_b_din   (bist_b_din),
        .echo_replica (echo_replica),
        .hist_data    (hist_data),
        .hist_valid   (hist_valid),
        .busy         (busy_echo),
        .coef_a_dout  (echo_coef_a_dout),
        .coef_b_dout  (echo_coef_b_dout),
        .hist_a_dout  (echo_hist_a_dout),
        .hist_b_dout  (echo_hist_b_dout)
    );

    // -------------------------------------------------------------------------
    // Feedback filter and precoder
    // -------------------------------------------------------------------------

    feedback_filter #(
        .FBF_TAPS (FBF_TAPS)
    ) u_fbf (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .sym_start      (sym_start),
        .data_mode      (data_mode),
        .adapt          (adapt_fbf),
        .mu             (mu_fbf),
        .err_prev       (err_prev),
        .d_cur          (d_cur),
        .d_valid        (y_valid),
        .hist_data      (hist_data),
        .hist_valid     (hist_valid),
        .tx_level       (tx_level),
        .tx_level_valid (tx_level_valid),
        .clear_active   (clear_active),
        .clear_addr     (clear_addr),
        .host_slot      (host_slot),
        .coef_req       (coef_req_fbf),
        .coef_we        (coef_we),
        .coef_addr      (coef_addr),
        .coef_wdata     (coef_wdata),
        .coef_ack       (coef_ack_fbf),
        .coef_rdata     (coef_rdata_fbf),
        .bist_en        (bist_en),
        .bist_a_men     (bist_a_men),
        .bist_a_ren     (bist_a_ren),
        .bist_a_wen     (bist_a_wen),
        .bist_a_addr    (bist_a_addr),
        .bist_a_din     (bist_a_din),
        .bist_b_men     (bist_b_men),
        .bist_b_ren     (bist_b_ren),
        .bist_b_wen     (bist_b_wen),
        .bist_b_addr    (bist_b_addr),
        .bist_b_din     (bist_b_din),
        .dfe_sum        (dfe_sum),
        .tx_v           (tx_v),
        .tx_v_valid     (tx_v_valid),
        .busy           (busy_fbf),
        .coef_a_dout    (fbf_coef_a_dout),
        .coef_b_dout    (fbf_coef_b_dout)
    );

    // -------------------------------------------------------------------------
    // Trellis decoder
    // -------------------------------------------------------------------------

    trellis_decoder u_dec (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .scan_en       (scan_en),
        .sym_start     (sym_start),
        .accept        (accept),
        .cfg_customer  (cfg_customer),
        .data_mode     (data_mode),
        .y_wrapped     (y_wrapped),
        .y_valid       (y_valid),
        .rx_bits       (rx_bits),
        .rx_bits_valid (rx_bits_valid),
        .busy          (busy_dec)
    );

    // -------------------------------------------------------------------------
    // Transmit path
    // -------------------------------------------------------------------------

    tx_path u_tx (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .sym_start      (sym_start),
        .accept         (accept),
        .cfg_customer   (cfg_customer),
        .tx_bits        (tx_bits),
        .tx_bits_req    (tx_bits_req),
        .tx_level       (tx_level),
        .tx_level_valid (tx_level_valid),
        .tx_v           (tx_v),
        .tx_v_valid     (tx_v_valid),
        .afe_tx_req     (afe_tx_req),
        .afe_tx_data    (afe_tx_data),
        .underrun       (underrun)
    );

    // -------------------------------------------------------------------------
    // Symbol sequencer
    // -------------------------------------------------------------------------

    symbol_sequencer u_seq (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .rx_strobe    (rx_strobe),
        .enable       (enable),
        .stop_req     (stop_req),
        .clear_req    (clear_req),
        .busy_echo    (busy_echo),
        .busy_fbf     (busy_fbf),
        .busy_ffe     (busy_ffe),
        .busy_dec     (busy_dec),
        .sym_start    (sym_start),
        .accept       (accept),
        .host_slot    (host_slot),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .stopped      (stopped),
        .work_done    (work_done),
        .work_cycles  (work_cycles),
        .overrun      (overrun)
    );

    // -------------------------------------------------------------------------
    // Register target
    // -------------------------------------------------------------------------

    trx_regs u_regs (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .clear_active    (clear_active),
        .bist_busy       (bist_busy),
        .stopped         (stopped),
        .control_clear   (clear_req),
        .lock            (lock),
        .error_level     (error_level),
        .last_error      (last_error),
        .sym_start       (sym_start),
        .work_done       (work_done),
        .work_cycles     (work_cycles),
        .overrun         (overrun),
        .underrun        (underrun),
        .enable          (enable),
        .data_mode       (data_mode),
        .adapt_ffe       (adapt_ffe),
        .adapt_echo      (adapt_echo),
        .adapt_fbf       (adapt_fbf),
        .ted_enable      (ted_enable),
        .mu_ffe          (mu_ffe),
        .mu_echo         (mu_echo),
        .mu_fbf          (mu_fbf),
        .lock_threshold  (lock_threshold),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .coef_req_echo   (coef_req_echo),
        .coef_req_fbf    (coef_req_fbf),
        .coef_req_ffe    (coef_req_ffe),
        .coef_ack_echo   (coef_ack_echo),
        .coef_ack_fbf    (coef_ack_fbf),
        .coef_ack_ffe    (coef_ack_ffe),
        .coef_rdata_echo (coef_rdata_echo),
        .coef_rdata_fbf  (coef_rdata_fbf),
        .coef_rdata_ffe  (coef_rdata_ffe)
    );

    // -------------------------------------------------------------------------
    // Memory BIST engine
    // -------------------------------------------------------------------------

    trx_mbist u_mbist (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .bist_busy        (bist_busy),
        .stop_req         (stop_req),
        .stopped          (stopped),
        .clear_req        (clear_req),
        .clear_active     (clear_active),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_ren       (bist_a_ren),
        .bist_a_wen       (bist_a_wen),
        .bist_a_addr      (bist_a_addr),
        .bist_a_din       (bist_a_din),
        .bist_b_men       (bist_b_men),
        .bist_b_ren       (bist_b_ren),
        .bist_b_wen       (bist_b_wen),
        .bist_b_addr      (bist_b_addr),
        .bist_b_din       (bist_b_din),
        .echo_coef_a_dout (echo_coef_a_dout),
        .echo_coef_b_dout (echo_coef_b_dout),
        .echo_hist_a_dout (echo_hist_a_dout),
        .echo_hist_b_dout (echo_hist_b_dout),
        .fbf_coef_a_dout  (fbf_coef_a_dout),
        .fbf_coef_b_dout  (fbf_coef_b_dout)
    );

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // Chains are stitched after placement and replace this tie
    assign scan_out = 5'd0;

endmodule
