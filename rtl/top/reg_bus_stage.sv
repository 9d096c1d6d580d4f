// -----------------------------------------------------------------------------
// reg_bus_stage.sv    Northeast register stage for partitions and status
// -----------------------------------------------------------------------------

module reg_bus_stage (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             bus_req,
    input  logic             bus_sel,
    input  logic             bus_status,
    input  logic             bus_we,
    input  logic [9:0]       bus_addr,
    input  logic [15:0]      bus_wdata,
    output logic             bus_ack,
    output logic [31:0]      bus_rdata,

    output logic             n0_req,
    output logic             c0_req,
    output logic             reg_we,
    output logic [9:0]       reg_addr,
    output logic [15:0]      reg_wdata,
    input  logic             n0_ack,
    input  logic [15:0]      n0_rdata,
    input  logic             c0_ack,
    input  logic [15:0]      c0_rdata,

    input  logic [23:0]      loop_phase,
    input  logic [23:0]      loop_freq,
    input  logic [1:0]       frame_in_sync,
    input  logic [1:0]       frame_sync_lost,
    output logic [1:0]       frame_sync_lost_clear,
    input  logic [1:0][7:0]  frame_losses,
    input  logic [1:0][15:0] frame_crc_errors,
    input  logic [1:0][8:0]  jb_fill,
    input  logic [1:0][7:0]  jb_overflows,
    input  logic [1:0][7:0]  jb_underflows
);

    logic        request;
    logic        select_c0;
    logic        select_status;
    logic        status_read;
    logic        response;
    logic [31:0] status_data;
    logic [31:0] response_data;
    logic        gclk_request;
    logic        gclk_response;

    // -------------------------------------------------------------------------
    // Request stage
    // -------------------------------------------------------------------------

    // The bus arrives from the far side of the die, so every field lands in a
    // register here before any decode. The command fields are held by the
    // register file until the acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= bus_req;
        end
    end

    clock_gate u_cg_request (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bus_req),
        .test_enable (scan_en),
        .gclk        (gclk_request)
    );

    always_ff @(posedge gclk_request or negedge rst_n) begin
        if (!rst_n) begin
            select_c0     <= 1'b0;
            select_status <= 1'b0;
            reg_we        <= 1'b0;
            reg_addr      <= '0;
            reg_wdata     <= '0;
        end else begin
            select_c0     <= bus_sel;
            select_status <= bus_status;
            reg_we        <= bus_we;
            reg_addr      <= bus_addr;
            reg_wdata     <= bus_wdata;
        end
    end

    // target decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n0_req      <= 1'b0;
            c0_req      <= 1'b0;
            status_read <= 1'b0;
        end else begin
            n0_req      <= request && !select_status && !select_c0;
            c0_req      <= request && !select_status && select_c0;
            status_read <= request && select_status;
        end
    end

    // -------------------------------------------------------------------------
    // Status of pair 0
    // -------------------------------------------------------------------------

    // A write of FRAME_STATUS[0] or [1] arrives as a status access and is
    // acknowledged as one; bit 1 of its data clears that direction's sticky
    // sync-loss flag (release 1.1).
    assign frame_sync_lost_clear[0] = status_read && reg_we && (reg_addr[3:0] == 4'h8) && reg_wdata[1];
    assign frame_sync_lost_clear[1] = status_read && reg_we && (reg_addr[3:0] == 4'h9) && reg_wdata[1];

    always_comb begin
        case (reg_addr[3:0])
            4'h4:    status_data = {8'd0, loop_phase};
            4'h5:    status_data = {8'd0, loop_freq};
            4'h8:    status_data = {frame_crc_errors[0], frame_losses[0], 6'd0, frame_sync_lost[0], frame_in_sync[0]};
            4'h9:    status_data = {frame_crc_errors[1], frame_losses[1], 6'd0, frame_sync_lost[1], frame_in_sync[1]};
            4'hC:    status_data = {4'd0, jb_underflows[0], jb_overflows[0], 3'd0, jb_fill[0]};
            4'hD:    status_data = {4'd0, jb_underflows[1], jb_overflows[1], 3'd0, jb_fill[1]};
            default: status_data = '0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Response stage
    // -------------------------------------------------------------------------

    assign response = n0_ack || c0_ack || status_read;

    always_comb begin
        if (n0_ack) begin
            response_data = {16'd0, n0_rdata};
        end else if (c0_ack) begin
            response_data = {16'd0, c0_rdata};
        end else begin
            response_data = status_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= response;
        end
    end

    clock_gate u_cg_response (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (response),
        .test_enable (scan_en),
        .gclk        (gclk_response)
    );

    always_ff @(posedge gclk_response or negedge rst_n) begin
        if (!rst_n) begin
            bus_rdata <= '0;
        end else begin
            bus_rdata <= response_data;
        end
    end

endmodule
