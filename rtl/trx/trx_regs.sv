// -----------------------------------------------------------------------------
// trx_regs.sv    Partition register target and coefficient access
// -----------------------------------------------------------------------------

module trx_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [9:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    output logic        reg_ack,

    input  logic        clear_active,
    input  logic        bist_busy,
    input  logic        stopped,
    input  logic        control_clear,
    input  logic        lock,
    input  logic [15:0] error_level,
    input  logic [15:0] last_error,
    input  logic        sym_start,
    input  logic        work_done,
    input  logic [7:0]  work_cycles,
    input  logic        overrun,
    input  logic        underrun,

    output logic        enable,
    output logic        data_mode,
    output logic        adapt_ffe,
    output logic        adapt_echo,
    output logic        adapt_fbf,
    output logic        ted_enable,
    output logic [4:0]  mu_ffe,
    output logic [4:0]  mu_echo,
    output logic [4:0]  mu_fbf,
    output logic [15:0] lock_threshold,

    output logic        coef_we,
    output logic [7:0]  coef_addr,
    output logic [31:0] coef_wdata,
    output logic        coef_req_echo,
    output logic        coef_req_fbf,
    output logic        coef_req_ffe,
    input  logic        coef_ack_echo,
    input  logic        coef_ack_fbf,
    input  logic        coef_ack_ffe,
    input  logic [31:0] coef_rdata_echo,
    input  logic [31:0] coef_rdata_fbf,
    input  logic [31:0] coef_rdata_ffe
);

    // -------------------------------------------------------------------------
    // Address map
    // -------------------------------------------------------------------------

    localparam logic [9:0] ADDR_ID             = 10'h000;
    localparam logic [9:0] ADDR_CONTROL        = 10'h001;
    localparam logic [9:0] ADDR_STATUS         = 10'h002;
    localparam logic [9:0] ADDR_MU             = 10'h003;
    localparam logic [9:0] ADDR_SYMBOL_CYCLES  = 10'h004;
    localparam logic [9:0] ADDR_OVERRUN        = 10'h005;
    localparam logic [9:0] ADDR_LOCK_THRESHOLD = 10'h006;
    localparam logic [9:0] ADDR_ERROR_LEVEL    = 10'h007;
    localparam logic [9:0] ADDR_COEF_SELECT    = 10'h008;
    localparam logic [9:0] ADDR_COEF_LOW       = 10'h009;
    localparam logic [9:0] ADDR_COEF_HIGH      = 10'h00A;
    localparam logic [9:0] ADDR_SYMBOL_COUNT   = 10'h00B;
    localparam logic [9:0] ADDR_LAST_ERROR     = 10'h00C;

    localparam logic [15:0] PARTITION_ID = 16'h7258;

    localparam logic [1:0] MEMORY_ECHO = 2'd0;
    localparam logic [1:0] MEMORY_FBF  = 2'd1;
    localparam logic [1:0] MEMORY_FFE  = 2'd2;

    // -------------------------------------------------------------------------
    // Request capture
    // -------------------------------------------------------------------------

    logic        request_gclk;
    logic        pending;
    logic        request_we;
    logic [9:0]  request_addr;
    logic [15:0] request_wdata;

    clock_gate u_request_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (reg_req),
        .test_enable (scan_en),
        .gclk        (request_gclk)
    );

    always_ff @(posedge request_gclk or negedge rst_n) begin
        if (!rst_n) begin
            request_we    <= 1'b0;
            request_addr  <= 10'd0;
            request_wdata <= 16'd0;
        end else begin
            request_we    <= reg_we;
            request_addr  <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Request decode
    // -------------------------------------------------------------------------

    logic        coef_wait;
    logic        serve;
    logic        coef_access;
    logic        refuse;
    logic        no_memory;
    logic        issue;
    logic        plain;
    logic        write;
    logic [1:0]  coef_memory;
    logic [7:0]  coef_word;
    logic        coef_done;
    logic [31:0] coef_result;
    logic [1:0]  coef_target;
    logic [31:0] holding;

    // Requests wait while the clear pass runs
    assign serve = pending & ~coef_wait & ~clear_active;

    assign coef_access = (request_addr == ADDR_COEF_LOW && !request_we)
                       || (request_addr == ADDR_COEF_HIGH && request_we);

    assign refuse    = serve & coef_access & bist_busy;
    assign no_memory = (coef_memory == 2'd3);
    assign issue     = serve & coef_access & ~bist_busy & ~no_memory;
    assign plain     = serve & ~issue;
    assign write     = plain & request_we & ~refuse;

    always_comb begin
        case (coef_target)
            MEMORY_ECHO: coef_done = coef_ack_echo;
            MEMORY_FBF:  coef_done = coef_ack_fbf;
            default:     coef_done = coef_ack_ffe;
        endcase
    end

    always_comb begin
        case (coef_target)
            MEMORY_ECHO: coef_result = coef_rdata_echo;
            MEMORY_FBF:  coef_result = coef_rdata_fbf;
            default:     coef_result = coef_rdata_ffe;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (reg_req) begin
            pending <= 1'b1;
        end else if (plain || (coef_wait && coef_done)) begin
            pending <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Coefficient request
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_wait     <= 1'b0;
            coef_req_echo <= 1'b0;
            coef_req_fbf  <= 1'b0;
            coef_req_ffe  <= 1'b0;
        end else begin
            coef_req_echo <= issue & (coef_memory == MEMORY_ECHO);
            coef_req_fbf  <= issue & (coef_memory == MEMORY_FBF);
            coef_req_ffe  <= issue & (coef_memory == MEMORY_FFE);
            if (issue) begin
                coef_wait <= 1'b1;
            end else if (coef_done) begin
                coef_wait <= 1'b0;
            end
        end
    end

    logic issue_gclk;

    clock_gate u_issue_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (issue_gclk)
    );

    always_ff @(posedge issue_gclk or negedge rst_n) begin
        if (!rst_n) begin
            coef_target <= MEMORY_ECHO;
            coef_we     <= 1'b0;
            coef_addr   <= 8'd0;
            coef_wdata  <= 32'd0;
        end else begin
            coef_target <= coef_memory;
            coef_we     <= request_we;
            coef_addr   <= coef_word;
            coef_wdata  <= {request_wdata, holding[15:0]};
        end
    end

    // -------------------------------------------------------------------------
    // Holding register
    // -------------------------------------------------------------------------

    logic holding_gclk;
    logic holding_load;
    logic coef_read_done;
    logic coef_read_empty;
    logic holding_low_write;

    assign coef_read_done    = coef_wait & coef_done & ~coef_we;
    assign coef_read_empty   = plain & coef_access & ~request_we;
    assign holding_low_write = write & (request_addr == ADDR_COEF_LOW);
    assign holding_load      = coef_read_done | coef_read_empty | holding_low_write;

    clock_gate u_holding_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (holding_load),
        .test_enable (scan_en),
        .gclk        (holding_gclk)
    );

    // A refused read or a read of no memory loads zero
    always_ff @(posedge holding_gclk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 32'd0;
        end else if (coef_read_done) begin
            holding <= coef_result;
        end else if (coef_read_empty) begin
            holding <= 32'd0;
        end else begin
            holding[15:0] <= request_wdata;
        end
    end

    // -------------------------------------------------------------------------
    // Configuration registers
    // -------------------------------------------------------------------------

    logic [5:0]  control;
    logic [14:0] mu;
    logic [9:0]  coef_select;
    logic        config_gclk;

    clock_gate u_config_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write | control_clear),
        .test_enable (scan_en),
        .gclk        (config_gclk)
    );

    // BIST ends with the partition idle, so its clear request drops enable
    // even against a host write in the same cycle.
    always_ff @(posedge config_gclk or negedge rst_n) begin
        if (!rst_n) begin
            control        <= 6'h00;
            mu             <= 15'h18AC;
            lock_threshold <= 16'h0040;
            coef_select    <= 10'h000;
        end else begin
            if (write && request_addr == ADDR_CONTROL) begin
                control <= request_wdata[5:0];
            end
            if (control_clear) begin
                control[0] <= 1'b0;
            end
            if (write && request_addr == ADDR_MU) begin
                mu <= request_wdata[14:0];
            end
            if (write && request_addr == ADDR_LOCK_THRESHOLD) begin
                lock_threshold <= request_wdata;
            end
            if (write && request_addr == ADDR_COEF_SELECT) begin
                coef_select <= request_wdata[9:0];
            end
        end
    end

    assign enable     = control[0];
    assign data_mode  = control[1];
    assign adapt_ffe  = control[2];
    assign adapt_echo = control[3];
    assign adapt_fbf  = control[4];
    assign ted_enable = control[5];

    assign mu_ffe  = mu[4:0];
    assign mu_echo = mu[9:5];
    assign mu_fbf  = mu[14:10];

    assign coef_memory = coef_select[9:8];
    assign coef_word   = coef_select[7:0];

    // -------------------------------------------------------------------------
    // Status and counters
    // -------------------------------------------------------------------------

    logic        refused;
    logic        tx_underrun;
    logic        status_write;
    logic [7:0]  symbol_cycles;
    logic [15:0] overrun_count;
    logic [15:0] symbol_count;
    logic        count_gclk;
    logic        status_gclk;

    assign status_write = write & (request_addr == ADDR_STATUS);

    clock_gate u_status_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write | refuse | underrun | work_done | overrun),
        .test_enable (scan_en),
        .gclk        (status_gclk)
    );

    // A new event wins over a write-one-to-clear in the same cycle
    always_ff @(posedge status_gclk or negedge rst_n) begin
        if (!rst_n) begin
            refused     <= 1'b0;
            tx_underrun <= 1'b0;
        end else begin
            if (refuse) begin
                refused <= 1'b1;
            end else if (status_write && request_wdata[4]) begin
                refused <= 1'b0;
            end
            if (underrun) begin
                tx_underrun <= 1'b1;
            end else if (status_write && request_wdata[5]) begin
                tx_underrun <= 1'b0;
            end
        end
    end

    // A clearing write wins over an update in the same cycle
    always_ff @(posedge status_gclk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_cycles <= 8'd0;
        end else if (write && request_addr == ADDR_SYMBOL_CYCLES) begin
            symbol_cycles <= 8'd0;
        end else if (work_done && work_cycles > symbol_cycles) begin
            symbol_cycles <= work_cycles;
        end
    end

    always_ff @(posedge status_gclk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (write && request_addr == ADDR_OVERRUN) begin
            overrun_count <= 16'd0;
        end else if (overrun && overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_start),
        .test_enable (scan_en),
        .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= 16'd0;
        end else begin
            symbol_count <= symbol_count + 16'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Read data and acknowledge
    // -------------------------------------------------------------------------

    logic [15:0] read_value;
    logic        answer;
    logic        answer_gclk;

    always_comb begin
        case (request_addr)
            ADDR_ID:             read_value = PARTITION_ID;
            ADDR_CONTROL:        read_value = {10'd0, control};
            ADDR_STATUS:         read_value = {10'd0, tx_underrun, refused, lock, stopped, bist_busy, clear_active};
            ADDR_MU:             read_value = {1'b0, mu};
            ADDR_SYMBOL_CYCLES:  read_value = {8'd0, symbol_cycles};
            ADDR_OVERRUN:        read_value = overrun_count;
            ADDR_LOCK_THRESHOLD: read_value = lock_threshold;
            ADDR_ERROR_LEVEL:    read_value = error_level;
            ADDR_COEF_SELECT:    read_value = {6'd0, coef_select};
            ADDR_COEF_HIGH:      read_value = holding[31:16];
            ADDR_SYMBOL_COUNT:   read_value = symbol_count;
            ADDR_LAST_ERROR:     read_value = last_error;
            default:             read_value = 16'd0;
        endcase
    end

    assign answer = plain | (coef_wait & coef_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= answer;
        end
    end

    clock_gate u_answer_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (answer),
        .test_enable (scan_en),
        .gclk        (answer_gclk)
    );

    always_ff @(posedge answer_gclk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 16'd0;
        end else if (coef_read_done) begin
            reg_rdata <= coef_result[15:0];
        end else if (plain) begin
            reg_rdata <= (request_we || coef_access) ? 16'd0 : read_value;
        end else begin
            reg_rdata <= 16'd0;
        end
    end

endmodule
