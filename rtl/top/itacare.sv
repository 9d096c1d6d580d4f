// -----------------------------------------------------------------------------
// itacare.sv    Itacare-SRU DSP core top level
// -----------------------------------------------------------------------------

module itacare (
    input  logic        clk_core,
    input  logic        clk_host,
    input  logic        clk_scan,
    input  logic        rst_core_n,
    input  logic        rst_host_n,

    input  logic [13:0] afe_n0_rx_data,
    input  logic        afe_n0_rx_valid,
    output logic [11:0] afe_n0_tx_data,
    input  logic        afe_n0_tx_req,
    input  logic [13:0] afe_n1_rx_data,
    input  logic        afe_n1_rx_valid,
    output logic [11:0] afe_n1_tx_data,
    input  logic        afe_n1_tx_req,
    input  logic [13:0] afe_c0_rx_data,
    input  logic        afe_c0_rx_valid,
    output logic [11:0] afe_c0_tx_data,
    input  logic        afe_c0_tx_req,
    input  logic [13:0] afe_c1_rx_data,
    input  logic        afe_c1_rx_valid,
    output logic [11:0] afe_c1_tx_data,
    input  logic        afe_c1_tx_req,

    output logic [11:0] phase_cmd,
    output logic        phase_valid,

    input  logic        host_req,
    input  logic        host_we,
    input  logic [15:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,
    output logic        host_ack,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [23:0] scan_in,
    output logic [23:0] scan_out
);

    // Partition order in the buses below: n0, n1, c0, c1
    localparam int N0 = 0;
    localparam int N1 = 1;
    localparam int C0 = 2;
    localparam int C1 = 3;

    logic             clk;
    logic             clk_host_int;
    logic             rst_sw_n;
    logic             rst_ne_n;
    logic             rst_host_sync_n;

    logic [3:0][3:0]  rx_bits;
    logic [3:0]       rx_bits_valid;
    logic [3:0][3:0]  tx_bits;
    logic [3:0]       tx_bits_req;
    logic [3:0]       reg_req;
    logic [3:0]       reg_ack;
    logic [3:0][15:0] reg_rdata;
    logic [3:0][15:0] ted_value;
    logic [3:0]       ted_valid;
    logic [3:0]       mbist_trx_start;
    logic [3:0]       mbist_trx_done;
    logic [3:0]       mbist_trx_fail;
    logic [1:0]       ne_mbist_start;
    logic [1:0]       ne_mbist_done;
    logic [1:0]       ne_mbist_fail;

    logic             bus_req;
    logic             bus_we;
    logic [15:0]      bus_addr;
    logic [31:0]      bus_wdata;
    logic             bus_ack;
    logic [31:0]      bus_rdata;
    logic             jb_ready;

    logic             part_we;
    logic [9:0]       part_addr;
    logic [15:0]      part_wdata;
    logic             ne_req;
    logic             ne_sel;
    logic             ne_status;
    logic             ne_ack;
    logic [31:0]      ne_rdata;
    logic             ne_we;
    logic [9:0]       ne_addr;
    logic [15:0]      ne_wdata;

    logic             loop_enable;
    logic             frame_enable;
    logic [4:0]       loop_kp;
    logic [4:0]       loop_ki;
    logic [5:0]       loop_limit;
    logic [7:0]       loop_tick_cycles;
    logic [8:0]       loop_usable_cycles;
    logic [8:0]       jb_start;
    logic             config_load;
    logic [23:0]      loop_phase;
    logic [23:0]      loop_freq;

    logic             mbist_start;
    logic             mbist_busy;
    logic             mbist_done;
    logic             mbist_fail;
    logic [7:0]       mbist_fails;

    logic [3:0]       frame_in_sync;
    logic [3:0]       frame_sync_lost;
    logic [3:0]       frame_sync_lost_clear;
    logic [3:0][7:0]  frame_losses;
    logic [3:0][15:0] frame_crc_errors;
    logic [3:0]       jb_wr_req;
    logic [3:0][15:0] jb_wr_data;
    logic [3:0]       jb_rd_req;
    logic [3:0]       jb_rd_valid;
    logic [3:0][15:0] jb_rd_data;
    logic [3:0][8:0]  jb_fill;
    logic [3:0][7:0]  jb_overflows;
    logic [3:0][7:0]  jb_underflows;
    logic [3:0]       jb_clear_active;
    logic [3:0]       jb_mismatch;

    logic             jb_hold;
    logic             jb_clear;
    logic             bist_en;
    logic             bist_a_men;
    logic             bist_a_ren;
    logic             bist_a_wen;
    logic             bist_b_men;
    logic             bist_b_ren;
    logic             bist_b_wen;
    logic [7:0]       bist_addr;
    logic             bist_pattern;

    // -------------------------------------------------------------------------
    // Test control
    // -------------------------------------------------------------------------

    test_ctrl u_test (
        .clk_core        (clk_core),
        .clk_host        (clk_host),
        .clk_scan        (clk_scan),
        .rst_core_n      (rst_core_n),
        .rst_host_n      (rst_host_n),
        .test_mode       (test_mode),
        .clk_core_int    (clk),
        .clk_host_int    (clk_host_int),
        .rst_core_sync_n (rst_sw_n),
        .rst_host_sync_n (rst_host_sync_n)
    );

    // Pair 0's units and partitions take the core reset from a synchronizer
    // of their own in the northeast region, so that no reset crosses the die
    // after its release.
    reset_sync u_rst_ne (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_ne_n)
    );

    // The top chains are stitched after synthesis.
    assign scan_out[3:0] = 4'd0;

    // -------------------------------------------------------------------------
    // Transceiver partitions
    // -------------------------------------------------------------------------

    trx u_trx_n0 (
        .clk_core      (clk),
        .rst_core_n    (rst_ne_n),
        .cfg_customer  (1'b0),
        .afe_rx_data   (afe_n0_rx_data),
        .afe_rx_valid  (afe_n0_rx_valid),
        .afe_tx_data   (afe_n0_tx_data),
        .afe_tx_req    (afe_n0_tx_req),
        .rx_bits       (rx_bits[N0]),
        .rx_bits_valid (rx_bits_valid[N0]),
        .tx_bits       (tx_bits[N0]),
        .tx_bits_req   (tx_bits_req[N0]),
        .reg_req       (reg_req[N0]),
        .reg_we        (ne_we),
        .reg_addr      (ne_addr),
        .reg_wdata     (ne_wdata),
        .reg_rdata     (reg_rdata[N0]),
        .reg_ack       (reg_ack[N0]),
        .ted_value     (ted_value[N0]),
        .ted_valid     (ted_valid[N0]),
        .mbist_start   (ne_mbist_start[0]),
        .mbist_done    (ne_mbist_done[0]),
        .mbist_fail    (ne_mbist_fail[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[8:4]),
        .scan_out      (scan_out[8:4])
    );

    trx u_trx_n1 (
        .clk_core      (clk),
        .rst_core_n    (rst_sw_n),
        .cfg_customer  (1'b0),
        .afe_rx_data   (afe_n1_rx_data),
        .afe_rx_valid  (afe_n1_rx_valid),
        .afe_tx_data   (afe_n1_tx_data),
        .afe_tx_req    (afe_n1_tx_req),
        .rx_bits       (rx_bits[N1]),
        .rx_bits_valid (rx_bits_valid[N1]),
        .tx_bits       (tx_bits[N1]),
        .tx_bits_req   (tx_bits_req[N1]),
        .reg_req       (reg_req[N1]),
        .reg_we        (part_we),
        .reg_addr      (part_addr),
        .reg_wdata     (part_wdata),
        .reg_rdata     (reg_rdata[N1]),
        .reg_ack       (reg_ack[N1]),
        .ted_value     (ted_value[N1]),
        .ted_valid     (ted_valid[N1]),
        .mbist_start   (mbist_trx_start[N1]),
        .mbist_done    (mbist_trx_done[N1]),
        .mbist_fail    (mbist_trx_fail[N1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:9]),
        .scan_out      (scan_out[13:9])
    );

    trx u_trx_c0 (
        .clk_core      (clk),
        .rst_core_n    (rst_ne_n),
        .cfg_customer  (1'b1),
        .afe_rx_data   (afe_c0_rx_data),
        .afe_rx_valid  (afe_c0_rx_valid),
        .afe_tx_data   (afe_c0_tx_data),
        .afe_tx_req    (afe_c0_tx_req),
        .rx_bits       (rx_bits[C0]),
        .rx_bits_valid (rx_bits_valid[C0]),
        .tx_bits       (tx_bits[C0]),
        .tx_bits_req   (tx_bits_req[C0]),
        .reg_req       (reg_req[C0]),
        .reg_we        (ne_we),
        .reg_addr      (ne_addr),
        .reg_wdata     (ne_wdata),
        .reg_rdata     (reg_rdata[C0]),
        .reg_ack       (reg_ack[C0]),
        .ted_value     (ted_value[C0]),
        .ted_valid     (ted_valid[C0]),
        .mbist_start   (ne_mbist_start[1]),
        .mbist_done    (ne_mbist_done[1]),
        .mbist_fail    (ne_mbist_fail[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[18:14]),
        .scan_out      (scan_out[18:14])
    );

    trx u_trx_c1 (
        .clk_core      (clk),
        .rst_core_n    (rst_sw_n),
        .cfg_customer  (1'b1),
        .afe_rx_data   (afe_c1_rx_data),
        .afe_rx_valid  (afe_c1_rx_valid),
        .afe_tx_data   (afe_c1_tx_data),
        .afe_tx_req    (afe_c1_tx_req),
        .rx_bits       (rx_bits[C1]),
        .rx_bits_valid (rx_bits_valid[C1]),
        .tx_bits       (tx_bits[C1]),
        .tx_bits_req   (tx_bits_req[C1]),
        .reg_req       (reg_req[C1]),
        .reg_we        (part_we),
        .reg_addr      (part_addr),
        .reg_wdata     (part_wdata),
        .reg_rdata     (reg_rdata[C1]),
        .reg_ack       (reg_ack[C1]),
        .ted_value     (ted_value[C1]),
        .ted_valid     (ted_valid[C1]),
        .mbist_start   (mbist_trx_start[C1]),
        .mbist_done    (mbist_trx_done[C1]),
        .mbist_fail    (mbist_trx_fail[C1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:19]),
        .scan_out      (scan_out[23:19])
    );

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    host_port u_host (
        .clk_host   (clk_host_int),
        .rst_host_n (rst_host_sync_n),
        .clk_core   (clk),
        .rst_core_n (rst_sw_n),
        .scan_en    (scan_en),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_rdata (host_rdata),
        .host_ack   (host_ack),
        .core_ready (jb_ready),
        .bus_req    (bus_req),
        .bus_we     (bus_we),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_rdata  (bus_rdata)
    );

    reg_file u_regs (
        .clk              (clk),
        .rst_n            (rst_sw_n),
        .scan_en          (scan_en),
        .bus_req          (bus_req),
        .bus_we           (bus_we),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_ack          (bus_ack),
        .bus_rdata        (bus_rdata),
        .part_we          (part_we),
        .part_addr        (part_addr),
        .part_wdata       (part_wdata),
        .n1_req           (reg_req[N1]),
        .c1_req           (reg_req[C1]),
        .n1_ack           (reg_ack[N1]),
        .n1_rdata         (reg_rdata[N1]),
        .c1_ack           (reg_ack[C1]),
        .c1_rdata         (reg_rdata[C1]),
        .ne_req           (ne_req),
        .ne_sel           (ne_sel),
        .ne_status        (ne_status),
        .ne_ack           (ne_ack),
        .ne_rdata         (ne_rdata),
        .loop_enable      (loop_enable),
        .frame_enable     (frame_enable),
        .loop_kp          (loop_kp),
        .loop_ki          (loop_ki),
        .loop_limit       (loop_limit),
        .loop_tick_cycles (loop_tick_cycles),
        .loop_usable_cycles (loop_usable_cycles),
        .jb_start         (jb_start),
        .config_load      (config_load),
        .mbist_start      (mbist_start),
        .mbist_busy       (mbist_busy),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .mbist_fails      (mbist_fails),
        .frame_in_sync    (frame_in_sync[3:2]),
        .frame_sync_lost  (frame_sync_lost[3:2]),
        .frame_sync_lost_clear (frame_sync_lost_clear[3:2]),
        .frame_losses     (frame_losses[3:2]),
        .frame_crc_errors (frame_crc_errors[3:2]),
        .jb_fill          (jb_fill[3:2]),
        .jb_overflows     (jb_overflows[3:2]),
        .jb_underflows    (jb_underflows[3:2])
    );

    reg_bus_stage u_bus_ne (
        .clk              (clk),
        .rst_n            (rst_ne_n),
        .scan_en          (scan_en),
        .bus_req          (ne_req),
        .bus_sel          (ne_sel),
        .bus_status       (ne_status),
        .bus_we           (part_we),
        .bus_addr         (part_addr),
        .bus_wdata        (part_wdata),
        .bus_ack          (ne_ack),
        .bus_rdata        (ne_rdata),
        .n0_req           (reg_req[N0]),
        .c0_req           (reg_req[C0]),
        .reg_we           (ne_we),
        .reg_addr         (ne_addr),
        .reg_wdata        (ne_wdata),
        .n0_ack           (reg_ack[N0]),
        .n0_rdata         (reg_rdata[N0]),
        .c0_ack           (reg_ack[C0]),
        .c0_rdata         (reg_rdata[C0]),
        .loop_phase       (loop_phase),
        .loop_freq        (loop_freq),
        .frame_in_sync    (frame_in_sync[1:0]),
        .frame_sync_lost  (frame_sync_lost[1:0]),
        .frame_sync_lost_clear (frame_sync_lost_clear[1:0]),
        .frame_losses     (frame_losses[1:0]),
        .frame_crc_errors (frame_crc_errors[1:0]),
        .jb_fill          (jb_fill[1:0]),
        .jb_overflows     (jb_overflows[1:0]),
        .jb_underflows    (jb_underflows[1:0])
    );

    // -------------------------------------------------------------------------
    // Timing loop
    // -------------------------------------------------------------------------

    timing_loop u_loop (
        .clk           (clk),
        .rst_n         (rst_ne_n),
        .scan_en       (scan_en),
        .loop_enable   (loop_enable),
        .kp            (loop_kp),
        .ki            (loop_ki),
        .limit         (loop_limit),
        .tick_cycles   (loop_tick_cycles),
        .usable_cycles (loop_usable_cycles),
        .config_load   (config_load),
        .ted_n0_value  (ted_value[N0]),
        .ted_n0_valid  (ted_valid[N0]),
        .ted_n1_value  (ted_value[N1]),
        .ted_n1_valid  (ted_valid[N1]),
        .phase_cmd     (phase_cmd),
        .phase_valid   (phase_valid),
        .phase         (loop_phase),
        .freq          (loop_freq)
    );

    // -------------------------------------------------------------------------
    // Frame regenerators and jitter buffers
    // -------------------------------------------------------------------------

    // Direction d runs from its receiving to its transmitting partition:
    // 0 n0 to c0, 1 c0 to n0, 2 n1 to c1, 3 c1 to n1.

    frame_regen u_fr0 (
        .clk           (clk),
        .rst_n         (rst_ne_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .rx_bits       (rx_bits[N0]),
        .rx_bits_valid (rx_bits_valid[N0]),
        .wr_req        (jb_wr_req[0]),
        .wr_data       (jb_wr_data[0]),
        .tx_bits_req   (tx_bits_req[C0]),
        .tx_bits       (tx_bits[C0]),
        .rd_req        (jb_rd_req[0]),
        .rd_valid      (jb_rd_valid[0]),
        .rd_data       (jb_rd_data[0]),
        .in_sync       (frame_in_sync[0]),
        .sync_losses   (frame_losses[0]),
        .crc_errors    (frame_crc_errors[0]),
        .sync_lost_clear (frame_sync_lost_clear[0]),
        .sync_lost_flag  (frame_sync_lost[0])
    );

    jitter_buffer u_jb0 (
        .clk           (clk),
        .rst_n         (rst_ne_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .start_level   (jb_start),
        .config_load   (config_load),
        .clear_active  (jb_clear_active[0]),
        .wr_req        (jb_wr_req[0]),
        .wr_data       (jb_wr_data[0]),
        .rd_req        (jb_rd_req[0]),
        .rd_valid      (jb_rd_valid[0]),
        .rd_data       (jb_rd_data[0]),
        .fill          (jb_fill[0]),
        .overflows     (jb_overflows[0]),
        .underflows    (jb_underflows[0]),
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

    frame_regen u_fr1 (
        .clk           (clk),
        .rst_n         (rst_ne_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .rx_bits       (rx_bits[C0]),
        .rx_bits_valid (rx_bits_valid[C0]),
        .wr_req        (jb_wr_req[1]),
        .wr_data       (jb_wr_data[1]),
        .tx_bits_req   (tx_bits_req[N0]),
        .tx_bits       (tx_bits[N0]),
        .rd_req        (jb_rd_req[1]),
        .rd_valid      (jb_rd_valid[1]),
        .rd_data       (jb_rd_data[1]),
        .in_sync       (frame_in_sync[1]),
        .sync_losses   (frame_losses[1]),
        .crc_errors    (frame_crc_errors[1]),
        .sync_lost_clear (frame_sync_lost_clear[1]),
        .sync_lost_flag  (frame_sync_lost[1])
    );

    jitter_buffer u_jb1 (
        .clk           (clk),
        .rst_n         (rst_ne_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .start_level   (jb_start),
        .config_load   (config_load),
        .clear_active  (jb_clear_active[1]),
        .wr_req        (jb_wr_req[1]),
        .wr_data       (jb_wr_data[1]),
        .rd_req        (jb_rd_req[1]),
        .rd_valid      (jb_rd_valid[1]),
        .rd_data       (jb_rd_data[1]),
        .fill          (jb_fill[1]),
        .overflows     (jb_overflows[1]),
        .underflows    (jb_underflows[1]),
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

    frame_regen u_fr2 (
        .clk           (clk),
        .rst_n         (rst_sw_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .rx_bits       (rx_bits[N1]),
        .rx_bits_valid (rx_bits_valid[N1]),
        .wr_req        (jb_wr_req[2]),
        .wr_data       (jb_wr_data[2]),
        .tx_bits_req   (tx_bits_req[C1]),
        .tx_bits       (tx_bits[C1]),
        .rd_req        (jb_rd_req[2]),
        .rd_valid      (jb_rd_valid[2]),
        .rd_data       (jb_rd_data[2]),
        .in_sync       (frame_in_sync[2]),
        .sync_losses   (frame_losses[2]),
        .crc_errors    (frame_crc_errors[2]),
        .sync_lost_clear (frame_sync_lost_clear[2]),
        .sync_lost_flag  (frame_sync_lost[2])
    );

    jitter_buffer u_jb2 (
        .clk           (clk),
        .rst_n         (rst_sw_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .start_level   (jb_start),
        .config_load   (config_load),
        .clear_active  (jb_clear_active[2]),
        .wr_req        (jb_wr_req[2]),
        .wr_data       (jb_wr_data[2]),
        .rd_req        (jb_rd_req[2]),
        .rd_valid      (jb_rd_valid[2]),
        .rd_data       (jb_rd_data[2]),
        .fill          (jb_fill[2]),
        .overflows     (jb_overflows[2]),
        .underflows    (jb_underflows[2]),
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

    frame_regen u_fr3 (
        .clk           (clk),
        .rst_n         (rst_sw_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .rx_bits       (rx_bits[C1]),
        .rx_bits_valid (rx_bits_valid[C1]),
        .wr_req        (jb_wr_req[3]),
        .wr_data       (jb_wr_data[3]),
        .tx_bits_req   (tx_bits_req[N1]),
        .tx_bits       (tx_bits[N1]),
        .rd_req        (jb_rd_req[3]),
        .rd_valid      (jb_rd_valid[3]),
        .rd_data       (jb_rd_data[3]),
        .in_sync       (frame_in_sync[3]),
        .sync_losses   (frame_losses[3]),
        .crc_errors    (frame_crc_errors[3]),
        .sync_lost_clear (frame_sync_lost_clear[3]),
        .sync_lost_flag  (frame_sync_lost[3])
    );

    jitter_buffer u_jb3 (
        .clk           (clk),
        .rst_n         (rst_sw_n),
        .scan_en       (scan_en),
        .enable        (frame_enable),
        .hold          (jb_hold),
        .clear_req     (jb_clear),
        .start_level   (jb_start),
        .config_load   (config_load),
        .clear_active  (jb_clear_active[3]),
        .wr_req        (jb_wr_req[3]),
        .wr_data       (jb_wr_data[3]),
        .rd_req        (jb_rd_req[3]),
        .rd_valid      (jb_rd_valid[3]),
        .rd_data       (jb_rd_data[3]),
        .fill          (jb_fill[3]),
        .overflows     (jb_overflows[3]),
        .underflows    (jb_underflows[3]),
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
    // Memory BIST
    // -------------------------------------------------------------------------

    mbist_ctrl u_mbist (
        .clk             (clk),
        .rst_n           (rst_sw_n),
        .scan_en         (scan_en),
        .start           (mbist_start),
        .busy            (mbist_busy),
        .done            (mbist_done),
        .fail            (mbist_fail),
        .fails           (mbist_fails),
        .trx_start       (mbist_trx_start),
        .trx_done        (mbist_trx_done),
        .trx_fail        (mbist_trx_fail),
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

    // BIST handshakes of the northeast partitions are registered on their
    // side of the die. The southwest partitions connect directly.
    bist_stage u_bist_ne (
        .clk       (clk),
        .rst_n     (rst_ne_n),
        .start_in  ({mbist_trx_start[C0], mbist_trx_start[N0]}),
        .start_out (ne_mbist_start),
        .done_in   (ne_mbist_done),
        .fail_in   (ne_mbist_fail),
        .done_out  ({mbist_trx_done[C0], mbist_trx_done[N0]}),
        .fail_out  ({mbist_trx_fail[C0], mbist_trx_fail[N0]})
    );

endmodule
