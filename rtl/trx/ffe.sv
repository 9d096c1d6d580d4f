// -----------------------------------------------------------------------------
// ffe.sv    Adaptive 16-tap feed-forward equalizer
// -----------------------------------------------------------------------------

module ffe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_start,
    input  logic [15:0] xc,
    input  logic        xc_valid,
    input  logic [15:0] err_prev,
    input  logic        adapt,
    input  logic [4:0]  mu,

    input  logic        host_slot,
    input  logic        coef_req,
    input  logic        coef_we,
    input  logic [7:0]  coef_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] coef_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        coef_ack,
    output logic [31:0] coef_rdata,

    output logic [15:0] ffe_c0,
    output logic [35:0] ffe_partial,
    output logic        busy
);

    localparam int TAPS = 16;
    localparam int LAST = 22;

    // -------------------------------------------------------------------------
    // Pass schedule
    // -------------------------------------------------------------------------

    // Symbol cycle, 0 when idle
    logic [4:0] pass_cycle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycle <= 5'd0;
        end else if (sym_start) begin
            pass_cycle <= 5'd1;
        end else if (pass_cycle == 5'(LAST)) begin
            pass_cycle <= 5'd0;
        end else if (pass_cycle != 5'd0) begin
            pass_cycle <= pass_cycle + 5'd1;
        end
    end

    // Tap k is issued in cycle k + 2, updated in k + 4, accumulated in k + 7
    logic       update_active;
    logic       accumulate_first;
    logic       accumulate_enable;
    logic [3:0] issue_tap;
    logic [3:0] update_tap;

    assign busy              = pass_cycle >= 5'd2;
    assign update_active     = (pass_cycle >= 5'd4) && (pass_cycle <= 5'd19);
    assign accumulate_first  = pass_cycle == 5'd8;
    assign accumulate_enable = (pass_cycle >= 5'd8) && (pass_cycle <= 5'(LAST));
    assign issue_tap         = 4'(pass_cycle - 5'd2);
    assign update_tap        = 4'(pass_cycle - 5'd4);

    // Mode and step size taken at the strobe
    logic       adapt_symbol;
    logic [4:0] mu_symbol;
    logic       symbol_clk;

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

    // -------------------------------------------------------------------------
    // Sample line xl_0 to xl_16
    // -------------------------------------------------------------------------

    logic        sample_clk;
    logic [15:0] sample_line [TAPS+1];

    clock_gate u_sample_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (xc_valid),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j <= TAPS; j++) begin
                sample_line[j] <= 16'd0;
            end
        end else begin
            sample_line[0] <= xc;
            for (int j = 1; j <= TAPS; j++) begin
                sample_line[j] <= sample_line[j-1];
            end
        end
    end

    // Update and partial-sum views
    logic [15:0] update_samples [TAPS];
    logic [15:0] sum_samples    [TAPS];

    always_comb begin
        for (int k = 0; k < TAPS; k++) begin
            update_samples[k] = sample_line[k+1];
            sum_samples[k]    = sample_line[(k + TAPS - 1) % TAPS];
        end
    end

    // -------------------------------------------------------------------------
    // Host access
    // -------------------------------------------------------------------------

    logic coef_pending;
    logic host_serve;
    logic host_in_range;
    logic host_write;

    assign host_serve    = (coef_req | coef_pending) & host_slot;
    assign host_in_range = coef_addr[7:4] == 4'd0;
    assign host_write    = host_serve & coef_we & host_in_range;

    // Request held until the host slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
        end else if (host_serve) begin
            coef_pending <= 1'b0;
        end else if (coef_req) begin
            coef_pending <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Coefficients c_0 to c_15
    // -------------------------------------------------------------------------

    logic signed [31:0] update_product;
    logic        [23:0] coef [TAPS];
    logic        [3:0]  coef_index;
    logic        [23:0] coef_selected;
    logic        [23:0] coef_updated;
    logic        [23:0] coef_write_data;
    logic        [TAPS-1:0] coef_enable;
    logic        [TAPS-1:0] coef_clk;

    assign coef_index    = update_active ? update_tap : coef_addr[3:0];
    assign coef_selected = coef[coef_index];

    // Delayed LMS step, wrapping in 24 bits
    assign coef_updated    = coef_selected - 24'(update_product >>> mu_symbol);
    assign coef_write_data = host_write ? coef_wdata[31:8] : coef_updated;

    // A clock gate for each word replaces its hold multiplexer
    for (genvar k = 0; k < TAPS; k++) begin : g_coef
        assign coef_enable[k] = (host_write | (update_active & adapt_symbol)) & (coef_index == 4'(k));

        clock_gate u_coef_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (coef_enable[k]),
            .test_enable (scan_en),
            .gclk        (coef_clk[k])
        );

        logic [23:0] word;

        always_ff @(posedge coef_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                word <= (k == 0) ? 24'h400000 : 24'd0;
            end else begin
                word <= coef_write_data;
            end
        end

        assign coef[k] = word;
    end

    assign ffe_c0 = coef[0][23:8];

    // -------------------------------------------------------------------------
    // Host read data
    // -------------------------------------------------------------------------

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (host_serve),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_rdata <= 32'd0;
        end else begin
            coef_rdata <= host_in_range ? {coef_selected, 8'h00} : 32'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_ack <= 1'b0;
        end else begin
            coef_ack <= host_serve;
        end
    end

    // -------------------------------------------------------------------------
    // Pass datapath
    // -------------------------------------------------------------------------

    logic               update_clk;
    logic               sum_clk;
    logic        [15:0] mac_coef;
    logic        [15:0] mac_sample;
    logic signed [31:0] mac_product;

    // Each multiplier is clocked only in the cycles whose product is used:
    // the update product of tap k is taken in cycle k + 4, the partial-sum
    // product in cycles 8 to 22.
    clock_gate u_update_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      ((pass_cycle >= 5'd2) && (pass_cycle <= 5'd18)),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      ((pass_cycle >= 5'd5) && (pass_cycle <= 5'd21)),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_update_multiplier (
        .clk     (update_clk),
        .enable  (1'b1),
        .a       ($signed(err_prev)),
        .b       ($signed(update_samples[issue_tap])),
        .product (update_product)
    );

    // Partial-sum operands
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_coef   <= 16'd0;
            mac_sample <= 16'd0;
        end else begin
            mac_coef   <= adapt_symbol ? coef_updated[23:8] : coef_selected[23:8];
            mac_sample <= sum_samples[update_tap];
        end
    end

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_sum_multiplier (
        .clk     (sum_clk),
        .enable  (1'b1),
        .a       ($signed(mac_coef)),
        .b       ($signed(mac_sample)),
        .product (mac_product)
    );

    // -------------------------------------------------------------------------
    // Partial sum
    // -------------------------------------------------------------------------

    // The accumulator is the partial sum output. It holds F[n+1] from cycle 22
    // until cycle 8 of the next pass, well past its use in cycle 3.
    logic accumulate_clk;

    clock_gate u_accumulate_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (accumulate_enable),
        .test_enable (scan_en),
        .gclk        (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_partial <= 36'd0;
        end else begin
            ffe_partial <= (accumulate_first ? 36'd0 : ffe_partial) + 36'(mac_product);
        end
    end

endmodule
