// -----------------------------------------------------------------------------
// feedback_filter.sv    Decision feedback equalizer and precoder
// -----------------------------------------------------------------------------

module feedback_filter #(
    parameter int FBF_TAPS = 80
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_start,
    input  logic        data_mode,
    input  logic        adapt,
    input  logic [4:0]  mu,
    input  logic [15:0] err_prev,
    input  logic [5:0]  d_cur,
    input  logic        d_valid,
    input  logic [15:0] hist_data,
    input  logic        hist_valid,
    input  logic [5:0]  tx_level,
    input  logic        tx_level_valid,
    output logic [15:0] dfe_sum,
    output logic [15:0] tx_v,
    output logic        tx_v_valid,
    output logic        busy,

    input  logic        clear_active,
    input  logic [7:0]  clear_addr,

    input  logic        host_slot,
    input  logic        coef_req,
    input  logic        coef_we,
    input  logic [7:0]  coef_addr,
    input  logic [31:0] coef_wdata,
    output logic        coef_ack,
    output logic [31:0] coef_rdata,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_ren,
    input  logic        bist_a_wen,
    input  logic [7:0]  bist_a_addr,
    input  logic [31:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic        bist_b_wen,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_din,
    output logic [31:0] coef_a_dout,
    output logic [31:0] coef_b_dout
);

    localparam int N              = FBF_TAPS;
    localparam int PRECODER_BASE  = 128;
    localparam int DFE_FIRST_READ = 4;
    localparam int RESULT_CYCLE   = N + 5;
    localparam int LAST_CYCLE     = N + 9;
    localparam int SUM_WIDTH      = 32;

    // -------------------------------------------------------------------------
    // Pass schedule
    // -------------------------------------------------------------------------

    // cycle equals the symbol cycle from 1 to N + 9 while active
    logic       active;
    logic [6:0] cycle;
    logic       data_symbol;
    logic       adapt_symbol;
    logic [4:0] mu_symbol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            cycle  <= 7'd0;
        end else if (clear_active) begin
            active <= 1'b0;
            cycle  <= 7'd0;
        end else if (sym_start) begin
            active <= 1'b1;
            cycle  <= 7'd1;
        end else if (active && cycle == 7'(LAST_CYCLE)) begin
            active <= 1'b0;
            cycle  <= 7'd0;
        end else if (active) begin
            cycle <= cycle + 7'd1;
        end
    end

    logic symbol_clk;

    clock_gate u_symbol_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_start),
        .test_enable (scan_en),
        .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_symbol  <= 1'b0;
            adapt_symbol <= 1'b0;
            mu_symbol    <= 5'd0;
        end else begin
            data_symbol  <= data_mode;
            adapt_symbol <= adapt;
            mu_symbol    <= mu;
        end
    end

    assign busy = active;

    logic [6:0] cycle_now;
    logic       data_now;
    logic       precoder_read_next;
    logic       dfe_read_next;
    logic       dfe_write_next;
    logic [6:0] dfe_write_word;
    logic       decision_load;
    logic       first_write;
    logic       coefficient_write;
    logic       sum_clear;
    logic       accumulate_active;
    logic       product_active;
    logic       result_load;
    logic       sum_load;

    assign cycle_now          = sym_start ? 7'd0 : cycle;
    assign data_now           = sym_start ? data_mode : data_symbol;
    assign precoder_read_next = (sym_start | active) & data_now & (cycle_now < 7'(N));
    assign dfe_read_next      = active & ~data_symbol & (cycle >= 7'(DFE_FIRST_READ - 1)) & (cycle < 7'(N + DFE_FIRST_READ));
    assign dfe_write_word     = cycle - 7'd8;
    assign dfe_write_next     = active & ~data_symbol & (cycle >= 7'd8) & (cycle <= 7'(N + 8));
    assign result_load        = active & (cycle == 7'(RESULT_CYCLE));
    assign sum_load           = active & (cycle == 7'(LAST_CYCLE));

    // Datapath selects come from registers to keep the decode off the
    // multiplier and adder paths. The precoder sum adds in cycles 5 to N + 4,
    // the DFE sum in cycles 9 to N + 8.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_load     <= 1'b0;
            first_write       <= 1'b0;
            coefficient_write <= 1'b0;
            sum_clear         <= 1'b0;
            accumulate_active <= 1'b0;
            product_active    <= 1'b0;
        end else if (data_symbol) begin
            decision_load     <= 1'b0;
            first_write       <= 1'b0;
            coefficient_write <= 1'b0;
            sum_clear         <= active & (cycle == 7'd3);
            accumulate_active <= active & (cycle >= 7'd4) & (cycle < 7'(N + 4));
            product_active    <= active & (cycle >= 7'd2) & (cycle < 7'(N + 3));
        end else begin
            decision_load     <= active & (cycle == 7'd5);
            first_write       <= active & (cycle == 7'd7);
            coefficient_write <= active & adapt_symbol & (cycle >= 7'd7) & (cycle < 7'(N + 7));
            sum_clear         <= active & (cycle == 7'd7);
            accumulate_active <= active & (cycle >= 7'd8) & (cycle < 7'(N + 8));
            product_active    <= active & (cycle >= 7'd6) & (cycle < 7'(N + 7));
        end
    end

    // -------------------------------------------------------------------------
    // Coefficient access
    // -------------------------------------------------------------------------

    logic host_pending;
    logic host_grant;
    logic host_issued;
    logic host_read_issued;
    logic host_returned;
    logic host_read_returned;

    assign host_grant = host_pending & host_slot & ~sym_start & ~active & ~clear_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending <= 1'b0;
        end else if (coef_req) begin
            host_pending <= 1'b1;
        end else if (host_grant) begin
            host_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_issued        <= 1'b0;
            host_read_issued   <= 1'b0;
            host_returned      <= 1'b0;
            host_read_returned <= 1'b0;
            coef_ack           <= 1'b0;
        end else begin
            host_issued        <= host_grant;
            host_read_issued   <= host_grant & ~coef_we;
            host_returned      <= host_issued;
            host_read_returned <= host_read_issued;
            coef_ack           <= host_returned;
        end
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (host_read_returned),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_rdata <= 32'd0;
        end else begin
            coef_rdata <= coef_b_dout;
        end
    end

    // -------------------------------------------------------------------------
    // Memory pins
    // -------------------------------------------------------------------------

    logic        coef_a_men;
    logic [7:0]  coef_a_addr;
    logic        coef_b_men;
    logic        coef_b_ren;
    logic        coef_b_wen;
    logic [7:0]  coef_b_addr;
    logic [31:0] coef_b_din;
    logic [31:0] dfe_word_updated;

    // Precoder and DFE reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_a_men  <= 1'b0;
            coef_a_addr <= 8'd0;
        end else begin
            coef_a_men <= precoder_read_next | dfe_read_next;
            if (precoder_read_next) begin
                coef_a_addr <= 8'(PRECODER_BASE) + 8'(cycle_now);
            end else if (dfe_read_next) begin
                coef_a_addr <= 8'(cycle - 7'(DFE_FIRST_READ - 1));
            end
        end
    end

    // DFE write-back, host access and clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_b_men <= 1'b0;
            coef_b_ren <= 1'b0;
            coef_b_wen <= 1'b0;
        end else if (clear_active || dfe_write_next) begin
            coef_b_men <= 1'b1;
            coef_b_ren <= 1'b0;
            coef_b_wen <= 1'b1;
        end else if (host_grant) begin
            coef_b_men <= 1'b1;
            coef_b_ren <= ~coef_we;
            coef_b_wen <= coef_we;
        end else begin
            coef_b_men <= 1'b0;
            coef_b_ren <= 1'b0;
            coef_b_wen <= 1'b0;
        end
    end

    // Port B address and data hold between accesses
    logic port_b_clk;

    clock_gate u_port_b_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | dfe_write_next | host_grant),
        .test_enable (scan_en),
        .gclk        (port_b_clk)
    );

    always_ff @(posedge port_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_b_addr <= 8'd0;
            coef_b_din  <= 32'd0;
        end else if (clear_active) begin
            coef_b_addr <= clear_addr;
            coef_b_din  <= 32'd0;
        end else if (dfe_write_next) begin
            coef_b_addr <= 8'(dfe_write_word);
            coef_b_din  <= dfe_word_updated;
        end else begin
            coef_b_addr <= coef_addr;
            coef_b_din  <= coef_wdata;
        end
    end

    sram_2p_256x32 u_coef_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (coef_a_men),
        .a_ren       (coef_a_men),
        .a_wen       (1'b0),
        .a_addr      (coef_a_addr),
        .a_din       (32'd0),
        .a_dout      (coef_a_dout),
        .b_men       (coef_b_men),
        .b_ren       (coef_b_ren),
        .b_wen       (coef_b_wen),
        .b_addr      (coef_b_addr),
        .b_din       (coef_b_din),
        .b_dout      (coef_b_dout),
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_ren  (bist_a_ren),
        .bist_a_wen  (bist_a_wen),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_wen  (bist_b_wen),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din)
    );

    // -------------------------------------------------------------------------
    // Pass datapath
    // -------------------------------------------------------------------------

    logic pass_clk;

    clock_gate u_pass_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (pass_clk)
    );

    // The word delays, the update product and the decision operand serve the
    // DFE alone. They stop in precoder symbols and refill from the first DFE
    // read before any of them is used.
    logic dfe_clk;

    clock_gate u_dfe_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (active & ~data_symbol),
        .test_enable (scan_en),
        .gclk        (dfe_clk)
    );

    // Read row and word delays
    logic [31:0] word_row;
    logic [31:0] word_delay_1;
    logic [31:0] word_delay_2;
    logic [5:0]  history_delay_3;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_row <= 32'd0;
        end else begin
            word_row <= coef_a_dout;
        end
    end

    always_ff @(posedge dfe_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_delay_1    <= 32'd0;
            word_delay_2    <= 32'd0;
            history_delay_3 <= 6'd0;
        end else begin
            word_delay_1    <= word_row;
            word_delay_2    <= word_delay_1;
            history_delay_3 <= word_delay_2[5:0];
        end
    end

    // Decision of this symbol and history stream
    logic [5:0]  decision;
    logic [15:0] history;

    logic decision_clk;

    clock_gate u_decision_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (active & d_valid),
        .test_enable (scan_en),
        .gclk        (decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision <= 6'd0;
        end else begin
            decision <= d_cur;
        end
    end

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 16'd0;
        end else if (hist_valid) begin
            history <= hist_data;
        end
    end

    // DFE update product e[n-1] * d[n-2-j], one stage
    logic signed [21:0] update_product;

    always_ff @(posedge dfe_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_product <= 22'd0;
        end else begin
            update_product <= $signed(err_prev) * $signed(word_row[5:0]);
        end
    end

    // Write-back word j in cycle j + 8
    logic [25:0] coefficient_old;
    logic [25:0] coefficient_new;
    logic [5:0]  history_new;

    assign coefficient_old = word_delay_2[31:6];
    assign history_new     = first_write ? decision : history_delay_3;

    always_comb begin
        if (coefficient_write) begin
            coefficient_new = coefficient_old + 26'(update_product >>> mu_symbol);
        end else begin
            coefficient_new = coefficient_old;
        end
    end

    assign dfe_word_updated = {coefficient_new, history_new};

    // Shared product: b[25:10] * d[n-j] for the DFE, p[31:16] * t[n-j] for
    // the precoder
    logic [15:0]        product_a;
    logic [15:0]        product_b;
    logic [5:0]         decision_operand;
    logic signed [31:0] sum_product;

    // d[n-j] for word j in cycle j + 7
    always_ff @(posedge dfe_clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_operand <= 6'd0;
        end else if (decision_load) begin
            decision_operand <= d_valid ? d_cur : decision;
        end else begin
            decision_operand <= word_delay_1[5:0];
        end
    end

    always_comb begin
        if (data_symbol) begin
            product_a = word_row[31:16];
            product_b = history;
        end else begin
            product_a = word_delay_1[31:16];
            product_b = 16'($signed(decision_operand));
        end
    end

    // The shared multiplier runs two cycles ahead of the accumulation window
    // and stops outside it.
    logic product_clk;

    clock_gate u_product_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (product_active),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_sum_product (
        .clk     (product_clk),
        .enable  (1'b1),
        .a       (product_a),
        .b       (product_b),
        .product (sum_product)
    );

    // Only bits [21:8] of the precoder sum reach v, so its wrap above bit 31
    // is harmless. The DFE sum stays below 2^27 at 80 taps.
    logic signed [SUM_WIDTH-1:0] sum;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (sum_clear) begin
            sum <= '0;
        end else if (accumulate_active) begin
            sum <= sum + sum_product;
        end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    logic [5:0]  level;
    logic [13:0] precoder_offset;
    logic [13:0] symbol_wrapped;
    logic        result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | tx_level_valid | result_load | sum_load),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 6'd0;
        end else if (clear_active) begin
            level <= 6'd0;
        end else if (tx_level_valid) begin
            level <= tx_level;
        end
    end

    assign precoder_offset = data_symbol ? sum[21:8] : 14'd0;
    assign symbol_wrapped  = {level, 8'h00} - precoder_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_v_valid <= 1'b0;
        end else begin
            tx_v_valid <= result_load & ~clear_active;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_v <= 16'd0;
        end else if (clear_active) begin
            tx_v <= 16'd0;
        end else if (result_load) begin
            tx_v <= {{2{symbol_wrapped[13]}}, symbol_wrapped};
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            dfe_sum <= 16'd0;
        end else if (clear_active) begin
            dfe_sum <= 16'd0;
        end else if (sum_load) begin
            if (data_symbol) begin
                dfe_sum <= 16'd0;
            end else if (sum > SUM_WIDTH'(32767)) begin
                dfe_sum <= 16'h7FFF;
            end else if (sum < -SUM_WIDTH'(32768)) begin
                dfe_sum <= 16'h8000;
            end else begin
                dfe_sum <= sum[15:0];
            end
        end
    end

    // The decision must be ready before its first use in cycle 7
    property decision_in_time;
        @(posedge clk) disable iff (!rst_n) d_valid |-> active && cycle <= 7'd6;
    endproperty

    assert property (decision_in_time)
        else $error("Decision arrived after cycle 6");

endmodule
