// -----------------------------------------------------------------------------
// echo_canceller.sv    LMS echo canceller and transmit history
// -----------------------------------------------------------------------------

module echo_canceller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_start,
    input  logic        adapt,
    input  logic [4:0]  mu,
    input  logic [15:0] err_prev,
    input  logic [15:0] tx_v,
    input  logic        tx_v_valid,
    output logic [15:0] echo_replica,
    output logic [15:0] hist_data,
    output logic        hist_valid,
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
    output logic [31:0] coef_b_dout,
    output logic [15:0] hist_a_dout,
    output logic [15:0] hist_b_dout
);

    localparam int TAPS          = 90;
    localparam int STREAM_LENGTH = 92;
    localparam int STREAM_LEAD   = 2;
    localparam int LAST_CYCLE    = TAPS + 4;
    localparam int SUM_WIDTH     = 40;

    // -------------------------------------------------------------------------
    // Pass schedule
    // -------------------------------------------------------------------------

    // cycle equals the symbol cycle from 1 to 94 while active
    logic       active;
    logic [6:0] cycle;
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
            adapt_symbol <= 1'b0;
            mu_symbol    <= 5'd0;
        end else begin
            adapt_symbol <= adapt;
            mu_symbol    <= mu;
        end
    end

    assign busy = active;

    // Index of the tap or history word read in the next cycle
    logic [6:0] next_index;
    logic       coef_read_next;
    logic       stream_read_next;
    logic       history_write_next;
    logic       writeback_next;
    logic [6:0] writeback_tap;
    logic       first_word;
    logic       second_word;
    logic       sum_clear;
    logic       accumulate_active;
    logic       replica_load;

    assign next_index         = sym_start ? 7'd1 : cycle + 7'd1;
    assign coef_read_next     = (sym_start | active) & (next_index < 7'(TAPS));
    assign stream_read_next   = (sym_start | active) & (next_index < 7'(STREAM_LENGTH - STREAM_LEAD));
    assign history_write_next = active & (cycle == 7'(LAST_CYCLE - 1));
    assign writeback_tap      = cycle - 7'd4;
    assign writeback_next     = active & adapt_symbol & (cycle >= 7'd4) & (cycle < 7'(LAST_CYCLE));
    assign replica_load       = active & (cycle == 7'(LAST_CYCLE));

    // Datapath selects come from registers to keep the decode off the
    // multiplier and adder paths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_word        <= 1'b0;
            second_word       <= 1'b0;
            sum_clear         <= 1'b0;
            accumulate_active <= 1'b0;
        end else begin
            first_word        <= active & (cycle == 7'd1);
            second_word       <= active & (cycle == 7'd2);
            sum_clear         <= active & (cycle == 7'd2);
            accumulate_active <= active & (cycle >= 7'd3) & (cycle < 7'(LAST_CYCLE - 1));
        end
    end

    // -------------------------------------------------------------------------
    // History pointer and newest values
    // -------------------------------------------------------------------------

    // No memory read is issued in cycle 0, because its pins would have to be
    // set before the strobe is known. Tap 0, t[n], t[n-1] and t[n-2] come
    // from these copies instead.
    logic [7:0]  write_pointer;
    logic [15:0] history_next;
    logic [15:0] history_0;
    logic [15:0] history_1;
    logic [15:0] history_2;
    logic [31:0] tap_0;
    logic        history_next_clk;
    logic        symbol_end_clk;

    clock_gate u_history_next_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | tx_v_valid),
        .test_enable (scan_en),
        .gclk        (history_next_clk)
    );

    always_ff @(posedge history_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_next <= 16'd0;
        end else if (clear_active) begin
            history_next <= 16'd0;
        end else begin
            history_next <= tx_v;
        end
    end

    // Pointer, newest values and replica
    clock_gate u_symbol_end_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | replica_load),
        .test_enable (scan_en),
        .gclk        (symbol_end_clk)
    );

    always_ff @(posedge symbol_end_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            history_0     <= 16'd0;
            history_1     <= 16'd0;
            history_2     <= 16'd0;
        end else if (clear_active) begin
            write_pointer <= 8'd0;
            history_0     <= 16'd0;
            history_1     <= 16'd0;
            history_2     <= 16'd0;
        end else begin
            write_pointer <= write_pointer + 8'd1;
            history_0     <= history_next;
            history_1     <= history_0;
            history_2     <= history_1;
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
    logic [6:0]  coef_a_addr;
    logic        coef_b_men;
    logic        coef_b_ren;
    logic        coef_b_wen;
    logic [7:0]  coef_b_addr;
    logic [31:0] coef_b_din;
    logic        hist_a_men;
    logic [7:0]  hist_a_addr;
    logic        hist_b_men;
    logic [7:0]  hist_b_addr;
    logic [15:0] hist_b_din;
    logic [31:0] tap_updated;

    // Tap reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_a_men  <= 1'b0;
            coef_a_addr <= 7'd0;
        end else begin
            coef_a_men <= coef_read_next;
            if (coef_read_next) begin
                coef_a_addr <= next_index;
            end
        end
    end

    // Write-back, host access and clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_b_men  <= 1'b0;
            coef_b_ren  <= 1'b0;
            coef_b_wen  <= 1'b0;
            coef_b_addr <= 8'd0;
            coef_b_din  <= 32'd0;
        end else if (clear_active) begin
            coef_b_men  <= 1'b1;
            coef_b_ren  <= 1'b0;
            coef_b_wen  <= 1'b1;
            coef_b_addr <= clear_addr;
            coef_b_din  <= 32'd0;
        end else if (writeback_next) begin
            coef_b_men  <= 1'b1;
            coef_b_ren  <= 1'b0;
            coef_b_wen  <= 1'b1;
            coef_b_addr <= 8'(writeback_tap);
            coef_b_din  <= tap_updated;
        end else if (host_grant) begin
            coef_b_men  <= 1'b1;
            coef_b_ren  <= ~coef_we;
            coef_b_wen  <= coef_we;
            coef_b_addr <= coef_addr;
            coef_b_din  <= coef_wdata;
        end else begin
            coef_b_men <= 1'b0;
            coef_b_ren <= 1'b0;
            coef_b_wen <= 1'b0;
        end
    end

    // Copy of tap 0
    logic tap_0_write;
    logic tap_0_host_write;
    logic tap_0_clk;

    assign tap_0_write      = writeback_next & (writeback_tap == 7'd0);
    assign tap_0_host_write = host_grant & coef_we & (coef_addr == 8'd0);

    clock_gate u_tap_0_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | tap_0_write | tap_0_host_write),
        .test_enable (scan_en),
        .gclk        (tap_0_clk)
    );

    always_ff @(posedge tap_0_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_0 <= 32'd0;
        end else if (clear_active) begin
            tap_0 <= 32'd0;
        end else if (tap_0_write) begin
            tap_0 <= tap_updated;
        end else begin
            tap_0 <= coef_wdata;
        end
    end

    // The stream runs two words ahead of the tap index, so that t[n-2-k] for
    // the update of tap k arrives with tap k. Port B then reads nothing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_a_men  <= 1'b0;
            hist_a_addr <= 8'd0;
        end else begin
            hist_a_men <= stream_read_next;
            if (stream_read_next) begin
                hist_a_addr <= write_pointer - 8'(next_index) - 8'(STREAM_LEAD);
            end
        end
    end

    // History write and clear
    logic history_write_clk;

    clock_gate u_history_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_active | history_write_next),
        .test_enable (scan_en),
        .gclk        (history_write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_b_men <= 1'b0;
        end else begin
            hist_b_men <= clear_active | history_write_next;
        end
    end

    always_ff @(posedge history_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_b_addr <= 8'd0;
            hist_b_din  <= 16'd0;
        end else if (clear_active) begin
            hist_b_addr <= clear_addr;
            hist_b_din  <= 16'd0;
        end else begin
            hist_b_addr <= write_pointer + 8'd1;
            hist_b_din  <= history_next;
        end
    end

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------

    sram_2p_256x32 u_coef_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (coef_a_men),
        .a_ren       (coef_a_men),
        .a_wen       (1'b0),
        .a_addr      ({1'b0, coef_a_addr}),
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

    sram_2p_256x16 u_hist_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (hist_a_men),
        .a_ren       (hist_a_men),
        .a_wen       (1'b0),
        .a_addr      (hist_a_addr),
        .a_din       (16'd0),
        .a_dout      (hist_a_dout),
        .b_men       (hist_b_men),
        .b_ren       (1'b0),
        .b_wen       (hist_b_men),
        .b_addr      (hist_b_addr),
        .b_din       (hist_b_din),
        .b_dout      (hist_b_dout),
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_ren  (bist_a_ren),
        .bist_a_wen  (bist_a_wen),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din[15:0]),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_wen  (bist_b_wen),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din[15:0])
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

    // Read rows beside the macro pins
    logic [31:0] coef_row;
    logic [15:0] stream_row;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_row   <= 32'd0;
            stream_row <= 16'd0;
        end else begin
            coef_row   <= coef_a_dout;
            stream_row <= hist_a_dout;
        end
    end

    // Operands of tap k in cycle k + 2
    logic [31:0] tap_read;
    logic [15:0] history_update;
    logic [15:0] history_delay_1;
    logic [15:0] history_delay_2;
    logic [15:0] history_echo;

    assign tap_read       = first_word ? tap_0 : coef_row;
    assign history_update = first_word ? history_2 : stream_row;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_delay_1 <= 16'd0;
            history_delay_2 <= 16'd0;
        end else begin
            history_delay_1 <= history_update;
            history_delay_2 <= history_delay_1;
        end
    end

    always_comb begin
        if (first_word) begin
            history_echo = history_0;
        end else if (second_word) begin
            history_echo = history_1;
        end else begin
            history_echo = history_delay_2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_valid <= 1'b0;
        end else begin
            hist_valid <= active & (cycle < 7'(STREAM_LENGTH + 1));
        end
    end

    assign hist_data = history_echo;

    // Replica products h_k[31:16] * t[n-k]
    logic signed [31:0] echo_product;

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_echo_product (
        .clk     (pass_clk),
        .enable  (1'b1),
        .a       (tap_read[31:16]),
        .b       (history_echo),
        .product (echo_product)
    );

    // Update products e[n-1] * t[n-2-k]
    logic signed [31:0] update_product;

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_update_product (
        .clk     (pass_clk),
        .enable  (1'b1),
        .a       (err_prev),
        .b       (history_update),
        .product (update_product)
    );

    // Tap delayed to meet its update product
    logic [31:0] tap_delay_1;
    logic [31:0] tap_delay_2;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_delay_1 <= 32'd0;
            tap_delay_2 <= 32'd0;
        end else begin
            tap_delay_1 <= tap_read;
            tap_delay_2 <= tap_delay_1;
        end
    end

    assign tap_updated = tap_delay_2 + 32'(update_product >>> mu_symbol);

    // Replica sum
    logic signed [SUM_WIDTH-1:0] echo_sum;

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_sum <= '0;
        end else if (sum_clear) begin
            echo_sum <= '0;
        end else if (accumulate_active) begin
            echo_sum <= echo_sum + SUM_WIDTH'(echo_product);
        end
    end

    logic signed [SUM_WIDTH-15:0] echo_scaled;

    assign echo_scaled = echo_sum[SUM_WIDTH-1:14];

    always_ff @(posedge symbol_end_clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_replica <= 16'd0;
        end else if (clear_active) begin
            echo_replica <= 16'd0;
        end else if (echo_scaled > (SUM_WIDTH-14)'(32767)) begin
            echo_replica <= 16'h7FFF;
        end else if (echo_scaled < -(SUM_WIDTH-14)'(32768)) begin
            echo_replica <= 16'h8000;
        end else begin
            echo_replica <= echo_scaled[15:0];
        end
    end

endmodule
