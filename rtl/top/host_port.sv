// -----------------------------------------------------------------------------
// host_port.sv    Host request port and its clock-domain crossing
// -----------------------------------------------------------------------------

module host_port (
    input  logic        clk_host,
    input  logic        rst_host_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,

    input  logic        host_req,
    input  logic        host_we,
    input  logic [15:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,
    output logic        host_ack,

    input  logic        core_ready,
    output logic        bus_req,
    output logic        bus_we,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata
);

    logic        req_in;
    logic        we_in;
    logic [15:0] addr_in;
    logic [31:0] wdata_in;

    logic        req_cross;
    logic        req_live;
    logic        ack_seen;
    logic        request_start;
    logic        request_done;
    logic        ack_pass;

    logic        cmd_we;
    logic [15:0] cmd_addr;
    logic [31:0] cmd_wdata;
    logic        gclk_cmd;
    logic        gclk_host_rdata;

    logic        req_sync;
    logic        ack_cross;
    logic        core_busy;
    logic        withdrawn;
    logic        take;
    logic        finish;
    logic [31:0] core_rdata;
    logic        gclk_capture;
    logic        gclk_core_rdata;

    // -------------------------------------------------------------------------
    // Host side
    // -------------------------------------------------------------------------

    // input registers
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            req_in <= 1'b0;
        end else begin
            req_in <= host_req;
        end
    end

    always_ff @(posedge clk_host) begin
        we_in    <= host_we;
        addr_in  <= host_addr;
        wdata_in <= host_wdata;
    end

    // The acknowledge synchronizer resets to 1, so after a host reset no new
    // request enters until an acknowledge still raised by the core has fallen.
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_sync_ack (
        .clk   (clk_host),
        .rst_n (rst_host_n),
        .d     (ack_cross),
        .q     (ack_seen)
    );

    assign request_start = req_in && !req_cross && !ack_seen && !host_ack;
    assign request_done  = req_cross && ack_seen;
    assign ack_pass      = request_done && req_live && req_in;

    // request towards the core
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            req_cross <= 1'b0;
            req_live  <= 1'b0;
            host_ack  <= 1'b0;
        end else begin
            if (request_start) begin
                req_cross <= 1'b1;
            end else if (request_done) begin
                req_cross <= 1'b0;
            end

            if (request_start) begin
                req_live <= 1'b1;
            end else if (!req_in || request_done) begin
                req_live <= 1'b0;
            end

            if (ack_pass) begin
                host_ack <= 1'b1;
            end else if (!req_in) begin
                host_ack <= 1'b0;
            end
        end
    end

    // Command, address and write data have no reset and load only when a
    // request enters the crossing, so the core never sees them change while
    // it may capture them, even across a host reset.
    clock_gate u_cg_cmd (
        .clk         (clk_host),
        .rst_n       (1'b1),
        .enable      (request_start),
        .test_enable (scan_en),
        .gclk        (gclk_cmd)
    );

    always_ff @(posedge gclk_cmd) begin
        cmd_we    <= we_in;
        cmd_addr  <= addr_in;
        cmd_wdata <= wdata_in;
    end

    // read data towards the host
    clock_gate u_cg_host_rdata (
        .clk         (clk_host),
        .rst_n       (1'b1),
        .enable      (ack_pass),
        .test_enable (scan_en),
        .gclk        (gclk_host_rdata)
    );

    always_ff @(posedge gclk_host_rdata) begin
        host_rdata <= core_rdata;
    end

    // -------------------------------------------------------------------------
    // Core side
    // -------------------------------------------------------------------------

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_sync_req (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (req_cross),
        .q     (req_sync)
    );

    // one request at a time, after the clear pass
    assign take   = req_sync && core_ready && !core_busy && !ack_cross;
    assign finish = core_busy && bus_ack;

    // A request that falls before it completes was dropped by a host reset,
    // so it completes here without an acknowledge.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_busy <= 1'b0;
            withdrawn <= 1'b0;
            ack_cross <= 1'b0;
            bus_req   <= 1'b0;
        end else begin
            bus_req <= take;

            if (take) begin
                core_busy <= 1'b1;
            end else if (finish) begin
                core_busy <= 1'b0;
            end

            if (take) begin
                withdrawn <= 1'b0;
            end else if (core_busy && !req_sync) begin
                withdrawn <= 1'b1;
            end

            if (finish && req_sync && !withdrawn) begin
                ack_cross <= 1'b1;
            end else if (!req_sync) begin
                ack_cross <= 1'b0;
            end
        end
    end

    // command capture
    clock_gate u_cg_capture (
        .clk         (clk_core),
        .rst_n       (1'b1),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (gclk_capture)
    );

    always_ff @(posedge gclk_capture or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bus_we    <= 1'b0;
            bus_addr  <= '0;
            bus_wdata <= '0;
        end else begin
            bus_we    <= cmd_we;
            bus_addr  <= cmd_addr;
            bus_wdata <= cmd_wdata;
        end
    end

    // Read data has no reset, so a core reset cannot change it while an
    // acknowledge is crossing to the host.
    clock_gate u_cg_core_rdata (
        .clk         (clk_core),
        .rst_n       (1'b1),
        .enable      (finish),
        .test_enable (scan_en),
        .gclk        (gclk_core_rdata)
    );

    always_ff @(posedge gclk_core_rdata) begin
        core_rdata <= bus_rdata;
    end

endmodule
