// -----------------------------------------------------------------------------
// reg_file.sv    Top registers and partition register bus
// -----------------------------------------------------------------------------

module reg_file (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             bus_req,
    input  logic             bus_we,
    input  logic [15:0]      bus_addr,
    input  logic [31:0]      bus_wdata,
    output logic             bus_ack,
    output logic [31:0]      bus_rdata,

    output logic             part_we,
    output logic [9:0]       part_addr,
    output logic [15:0]      part_wdata,
    output logic             n1_req,
    output logic             c1_req,
    input  logic             n1_ack,
    input  logic [15:0]      n1_rdata,
    input  logic             c1_ack,
    input  logic [15:0]      c1_rdata,
    output logic             ne_req,
    output logic             ne_sel,
    output logic             ne_status,
    input  logic             ne_ack,
    input  logic [31:0]      ne_rdata,

    output logic             loop_enable,
    output logic             frame_enable,
    output logic [4:0]       loop_kp,
    output logic [4:0]       loop_ki,
    output logic [5:0]       loop_limit,
    output logic [7:0]       loop_tick_cycles,
    output logic [8:0]       loop_usable_cycles,
    output logic [8:0]       jb_start,
    output logic             config_load,

    output logic             mbist_start,
    input  logic             mbist_busy,
    input  logic             mbist_done,
    input  logic             mbist_fail,
    input  logic [7:0]       mbist_fails,

    input  logic [3:2]       frame_in_sync,
    input  logic [3:2]       frame_sync_lost,
    output logic [3:2]       frame_sync_lost_clear,
    input  logic [3:2][7:0]  frame_losses,
    input  logic [3:2][15:0] frame_crc_errors,
    input  logic [3:2][8:0]  jb_fill,
    input  logic [3:2][7:0]  jb_overflows,
    input  logic [3:2][7:0]  jb_underflows
);

    localparam logic [31:0] TOP_ID = 32'h4954_4131;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CONTROL     = 12'h001;
    localparam logic [11:0] ADDR_MBIST       = 12'h002;
    localparam logic [11:0] ADDR_LOOP_GAIN   = 12'h003;
    localparam logic [11:0] ADDR_PHASE       = 12'h004;
    localparam logic [11:0] ADDR_FREQ        = 12'h005;
    localparam logic [11:0] ADDR_JB_START    = 12'h006;
    localparam logic [11:0] ADDR_LOOP_TIMING = 12'h007;

    logic [3:0]  level;
    logic [11:0] offset;
    logic        northeast_status;
    logic        northeast_write;
    logic        status_access;
    logic        top_access;
    logic        none_access;
    logic        sw_access;
    logic        ne_access;
    logic        top_write;
    logic        sw_wait;
    logic        ne_wait;
    logic        sw_done;
    logic        ne_done;
    logic        ne_ack_seen;
    logic [31:0] ne_rdata_seen;
    logic        respond;
    logic [31:0] top_rdata;
    logic [31:0] response_data;
    logic        gclk_part;
    logic        gclk_rdata;
    logic        gclk_ne_rdata;
    logic        config_write;
    logic        copy_write;
    logic        gclk_config;
    logic        bus_update;
    logic        gclk_bus;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    assign level  = bus_addr[15:12];
    assign offset = bus_addr[11:0];

    // Status of pair 0 and of the timing loop is read in the northeast.
    assign northeast_status = (offset == ADDR_PHASE) || (offset == ADDR_FREQ) ||
                              (offset == 12'h008) || (offset == 12'h009) ||
                              (offset == 12'h00C) || (offset == 12'h00D);

    // Writes of FRAME_STATUS[0] and [1] go there too, since the sticky
    // sync-loss flags of those directions sit beside their regenerators
    // (release 1.1); the northeast stage acknowledges them.
    assign northeast_write = (offset == 12'h008) || (offset == 12'h009);

    assign status_access = bus_req && (level == 4'd0) && (bus_we ? northeast_write : northeast_status);
    assign top_access    = bus_req && (level == 4'd0) && !status_access;
    assign ne_access     = bus_req && (level == 4'd1 || level == 4'd3 || status_access);
    assign sw_access     = bus_req && (level == 4'd2 || level == 4'd4);
    assign none_access   = bus_req && (level > 4'd4);
    assign top_write     = top_access && bus_we;

    // -------------------------------------------------------------------------
    // Configuration registers
    // -------------------------------------------------------------------------

    assign config_write = top_write && ((offset == ADDR_CONTROL) || (offset == ADDR_LOOP_GAIN) ||
                                        (offset == ADDR_JB_START) || (offset == ADDR_LOOP_TIMING));
    assign copy_write   = top_write && ((offset == ADDR_LOOP_GAIN) || (offset == ADDR_JB_START) ||
                                        (offset == ADDR_LOOP_TIMING));

    clock_gate u_cg_config (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (config_write),
        .test_enable (scan_en),
        .gclk        (gclk_config)
    );

    always_ff @(posedge gclk_config or negedge rst_n) begin
        if (!rst_n) begin
            loop_enable        <= 1'b0;
            frame_enable       <= 1'b0;
            loop_kp            <= 5'd3;
            loop_ki            <= 5'd3;
            loop_limit         <= 6'd32;
            loop_tick_cycles   <= 8'd98;
            loop_usable_cycles <= 9'd200;
            jb_start           <= 9'd128;
        end else if (top_write) begin
            if (offset == ADDR_CONTROL) begin
                loop_enable  <= bus_wdata[0];
                frame_enable <= bus_wdata[1];
            end

            if (offset == ADDR_LOOP_GAIN) begin
                loop_kp    <= bus_wdata[4:0];
                loop_ki    <= bus_wdata[9:5];
                loop_limit <= bus_wdata[21:16];
            end

            if (offset == ADDR_JB_START) begin
                jb_start <= bus_wdata[8:0];
            end

            if (offset == ADDR_LOOP_TIMING) begin
                loop_tick_cycles   <= bus_wdata[7:0];
                loop_usable_cycles <= bus_wdata[24:16];
            end
        end
    end

    // The loop and the buffers keep copies of the gains, the loop timing and
    // the start level without reset. They load only in the cycle after this pulse, which is
    // the cycle after the new value appears, and while their own reset is
    // asserted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
            config_load <= 1'b0;
        end else begin
            mbist_start <= top_write && (offset == ADDR_MBIST) && bus_wdata[0];
            config_load <= copy_write;
        end
    end

    // Bit 1 of a FRAME_STATUS[2] or [3] write clears that direction's sticky
    // sync-loss flag (release 1.1).
    assign frame_sync_lost_clear[2] = top_write && (offset == 12'h00A) && bus_wdata[1];
    assign frame_sync_lost_clear[3] = top_write && (offset == 12'h00B) && bus_wdata[1];

    // -------------------------------------------------------------------------
    // Partition register bus
    // -------------------------------------------------------------------------

    // n1 and c1 are served here. n0, c0 and the status of pair 0 are served
    // through the northeast bus stage, which shares the command fields.
    clock_gate u_cg_part (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sw_access || ne_access),
        .test_enable (scan_en),
        .gclk        (gclk_part)
    );

    always_ff @(posedge gclk_part or negedge rst_n) begin
        if (!rst_n) begin
            part_we    <= 1'b0;
            part_addr  <= '0;
            part_wdata <= '0;
            ne_sel     <= 1'b0;
            ne_status  <= 1'b0;
        end else begin
            part_we    <= bus_we;
            part_addr  <= bus_addr[9:0];
            part_wdata <= bus_wdata[15:0];
            ne_sel     <= (level == 4'd3);
            ne_status  <= (level == 4'd0);
        end
    end

    // The northeast response is taken into registers before any logic,
    // because it has crossed the die.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ne_ack_seen <= 1'b0;
        end else begin
            ne_ack_seen <= ne_ack;
        end
    end

    clock_gate u_cg_ne_rdata (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ne_ack),
        .test_enable (scan_en),
        .gclk        (gclk_ne_rdata)
    );

    always_ff @(posedge gclk_ne_rdata or negedge rst_n) begin
        if (!rst_n) begin
            ne_rdata_seen <= '0;
        end else begin
            ne_rdata_seen <= ne_rdata;
        end
    end

    // wait for the partition acknowledge
    assign sw_done = sw_wait && (n1_ack || c1_ack);
    assign ne_done = ne_wait && ne_ack_seen;

    // request, wait and acknowledge flags move only around a transfer
    assign bus_update = bus_req || bus_ack || n1_req || c1_req || ne_req || sw_wait || ne_wait;

    clock_gate u_cg_bus (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bus_update),
        .test_enable (scan_en),
        .gclk        (gclk_bus)
    );

    always_ff @(posedge gclk_bus or negedge rst_n) begin
        if (!rst_n) begin
            n1_req  <= 1'b0;
            c1_req  <= 1'b0;
            ne_req  <= 1'b0;
            sw_wait <= 1'b0;
            ne_wait <= 1'b0;
        end else begin
            n1_req <= sw_access && (level == 4'd2);
            c1_req <= sw_access && (level == 4'd4);
            ne_req <= ne_access;

            if (sw_access) begin
                sw_wait <= 1'b1;
            end else if (sw_done) begin
                sw_wait <= 1'b0;
            end

            if (ne_access) begin
                ne_wait <= 1'b1;
            end else if (ne_done) begin
                ne_wait <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read data and acknowledge
    // -------------------------------------------------------------------------

    // top register read
    always_comb begin
        top_rdata = '0;
        case (offset)
            ADDR_ID:          top_rdata = TOP_ID;
            ADDR_CONTROL:     top_rdata = {30'd0, frame_enable, loop_enable};
            ADDR_MBIST:       top_rdata = {20'd0, mbist_fails, mbist_fail, mbist_done, mbist_busy, 1'b0};
            ADDR_LOOP_GAIN:   top_rdata = {10'd0, loop_limit, 6'd0, loop_ki, loop_kp};
            ADDR_JB_START:    top_rdata = {23'd0, jb_start};
            ADDR_LOOP_TIMING: top_rdata = {7'd0, loop_usable_cycles, 8'd0, loop_tick_cycles};
            12'h00A:          top_rdata = {frame_crc_errors[2], frame_losses[2], 6'd0, frame_sync_lost[2], frame_in_sync[2]};
            12'h00B:          top_rdata = {frame_crc_errors[3], frame_losses[3], 6'd0, frame_sync_lost[3], frame_in_sync[3]};
            12'h00E:          top_rdata = {4'd0, jb_underflows[2], jb_overflows[2], 3'd0, jb_fill[2]};
            12'h00F:          top_rdata = {4'd0, jb_underflows[3], jb_overflows[3], 3'd0, jb_fill[3]};
            default:          top_rdata = '0;
        endcase
    end

    // response source
    always_comb begin
        if (top_access && !bus_we) begin
            response_data = top_rdata;
        end else if (sw_done) begin
            response_data = {16'd0, c1_ack ? c1_rdata : n1_rdata};
        end else if (ne_done) begin
            response_data = ne_rdata_seen;
        end else begin
            response_data = '0;
        end
    end

    assign respond = top_access || none_access || sw_done || ne_done;

    always_ff @(posedge gclk_bus or negedge rst_n) begin
        if (!rst_n) begin
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= respond;
        end
    end

    clock_gate u_cg_rdata (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (respond),
        .test_enable (scan_en),
        .gclk        (gclk_rdata)
    );

    always_ff @(posedge gclk_rdata or negedge rst_n) begin
        if (!rst_n) begin
            bus_rdata <= '0;
        end else begin
            bus_rdata <= response_data;
        end
    end

endmodule
