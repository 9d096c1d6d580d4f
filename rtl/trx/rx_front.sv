// -----------------------------------------------------------------------------
// rx_front.sv    Receive front end, slicer and timing error detector
// -----------------------------------------------------------------------------

module rx_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [13:0] afe_rx_data,
    input  logic        afe_rx_valid,

    input  logic        sym_start,
    input  logic        cfg_customer,
    input  logic        data_mode,
    input  logic        ted_enable,
    input  logic [15:0] lock_threshold,

    input  logic [15:0] echo_replica,
    input  logic [15:0] ffe_c0,
    input  logic [35:0] ffe_partial,
    input  logic [15:0] dfe_sum,

    output logic        rx_strobe,
    output logic [15:0] xc,
    output logic        xc_valid,
    output logic [13:0] y_wrapped,
    output logic        y_valid,
    output logic [5:0]  d_cur,
    output logic [15:0] err_prev,
    output logic [15:0] last_error,
    output logic [15:0] error_level,
    output logic        lock,
    output logic [15:0] ted_value,
    output logic        ted_valid
);

    // -------------------------------------------------------------------------
    // AFE port registers
    // -------------------------------------------------------------------------

    logic [13:0] rx_sample;
    logic        sample_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (afe_rx_valid),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    // The sample is held until its symbol starts, which an overrun delays
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_sample <= 14'd0;
        end else begin
            rx_sample <= afe_rx_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_strobe <= 1'b0;
        end else begin
            rx_strobe <= afe_rx_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Stage sequence
    // -------------------------------------------------------------------------

    // One flag per cycle
    logic [7:1] stage;
    logic       stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_start | (|stage)),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 7'd0;
        end else begin
            stage <= {stage[6:1], sym_start};
        end
    end

    assign xc_valid = stage[1];
    assign y_valid  = stage[6];

    // Each stage's registers have a clock gate of their own, which replaces
    // their hold multiplexers.
    logic ted_usable;
    logic input_clk;
    logic product_clk;
    logic ffe_clk;
    logic slicer_clk;
    logic decision_clk;
    logic detector_clk;
    logic ted_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_start),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[1] | stage[2]),
        .test_enable (scan_en),
        .gclk        (product_clk)
    );

    clock_gate u_ffe_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gclk        (ffe_clk)
    );

    clock_gate u_slicer_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[4]),
        .test_enable (scan_en),
        .gclk        (slicer_clk)
    );

    clock_gate u_decision_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[5]),
        .test_enable (scan_en),
        .gclk        (decision_clk)
    );

    clock_gate u_detector_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[6]),
        .test_enable (scan_en),
        .gclk        (detector_clk)
    );

    clock_gate u_ted_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ted_usable),
        .test_enable (scan_en),
        .gclk        (ted_clk)
    );

    // -------------------------------------------------------------------------
    // Cycle 0: echo subtraction, symbol mode, previous error
    // -------------------------------------------------------------------------

    logic signed [16:0] echo_difference;
    logic               symbol_data_mode;
    logic               symbol_ted_enable;
    logic signed [15:0] slice_error;

    assign echo_difference = 17'($signed(rx_sample)) - 17'($signed(echo_replica));

    // Saturate to 16 bits
    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            xc                <= 16'd0;
            symbol_data_mode  <= 1'b0;
            symbol_ted_enable <= 1'b0;
            err_prev          <= 16'd0;
        end else begin
            if (echo_difference > 17'sd32767) begin
                xc <= 16'h7FFF;
            end else if (echo_difference < -17'sd32768) begin
                xc <= 16'h8000;
            end else begin
                xc <= echo_difference[15:0];
            end
            symbol_data_mode  <= data_mode;
            symbol_ted_enable <= ted_enable;
            err_prev          <= slice_error;
        end
    end

    // -------------------------------------------------------------------------
    // Cycles 1 and 2: newest tap product c_0 * xc
    // -------------------------------------------------------------------------

    logic signed [31:0] newest_product;

    pipelined_multiplier #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_newest_tap (
        .clk     (product_clk),
        .enable  (1'b1),
        .a       ($signed(ffe_c0)),
        .b       ($signed(xc)),
        .product (newest_product)
    );

    // -------------------------------------------------------------------------
    // Cycle 3: FFE output z
    // -------------------------------------------------------------------------

    logic signed [36:0] ffe_sum;
    logic signed [24:0] ffe_out;

    assign ffe_sum = 37'(newest_product) + 37'($signed(ffe_partial));

    always_ff @(posedge ffe_clk or negedge rst_n) begin
        if (!rst_n) begin
            ffe_out <= 25'd0;
        end else begin
            ffe_out <= 25'(ffe_sum >>> 12);
        end
    end

    // -------------------------------------------------------------------------
    // Cycle 4: slicer input y
    // -------------------------------------------------------------------------

    logic signed [25:0] feedback_difference;
    logic signed [15:0] slicer_in;
    logic signed [15:0] slicer_in_prev;

    // Wrap in data mode, DFE subtraction in activation
    assign feedback_difference = 26'(ffe_out) - 26'($signed(dfe_sum));

    always_ff @(posedge slicer_clk or negedge rst_n) begin
        if (!rst_n) begin
            slicer_in      <= 16'd0;
            slicer_in_prev <= 16'd0;
        end else begin
            slicer_in_prev <= slicer_in;
            if (symbol_data_mode) begin
                slicer_in <= 16'($signed(ffe_out[13:0]));
            end else if (feedback_difference > 26'sd32767) begin
                slicer_in <= 16'h7FFF;
            end else if (feedback_difference < -26'sd32768) begin
                slicer_in <= 16'h8000;
            end else begin
                slicer_in <= feedback_difference[15:0];
            end
        end
    end

    assign y_wrapped = slicer_in[13:0];

    // -------------------------------------------------------------------------
    // Cycle 5: decision and error
    // -------------------------------------------------------------------------

    // The data-mode y is already wrapped, so one slicer serves both modes
    logic signed [6:0]  level_index;
    logic signed [4:0]  level_clamped;
    logic signed [5:0]  decision;
    logic signed [15:0] level_scaled;
    logic signed [15:0] error_new;
    logic        [14:0] error_magnitude_new;
    logic signed [5:0]  decision_prev;
    logic        [14:0] error_magnitude;

    assign level_index = slicer_in[15:9];

    // Clamp to -31 .. +31
    always_comb begin
        if (level_index > 7'sd15) begin
            level_clamped = 5'sd15;
        end else if (level_index < -7'sd16) begin
            level_clamped = -5'sd16;
        end else begin
            level_clamped = level_index[4:0];
        end
    end

    assign decision     = {level_clamped, 1'b1};
    assign level_scaled = {{2{decision[5]}}, decision, 8'h00};

    // The clamp keeps |y - 256 d| at or below 24832, so the error needs no
    // saturation and its magnitude fits in 15 bits.
    assign error_new           = slicer_in - level_scaled;
    assign error_magnitude_new = error_new[15] ? 15'(-error_new) : error_new[14:0];

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_cur           <= 6'd0;
            decision_prev   <= 6'd0;
            slice_error     <= 16'd0;
            error_magnitude <= 15'd0;
        end else begin
            d_cur           <= decision;
            decision_prev   <= d_cur;
            slice_error     <= error_new;
            error_magnitude <= error_magnitude_new;
        end
    end

    assign last_error = slice_error;

    // -------------------------------------------------------------------------
    // Cycle 6: error magnitude and detector products
    // -------------------------------------------------------------------------

    logic signed [16:0] magnitude_difference;
    logic signed [15:0] magnitude_step;
    logic signed [21:0] ted_product_new;
    logic signed [21:0] ted_product_old;

    assign magnitude_difference = $signed({2'b00, error_magnitude}) - $signed({1'b0, error_level});
    assign magnitude_step       = 16'(magnitude_difference >>> 6);

    always_ff @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_level     <= 16'h7FFF;
            ted_product_new <= 22'd0;
            ted_product_old <= 22'd0;
        end else begin
            error_level     <= error_level + magnitude_step;
            ted_product_new <= slicer_in * 22'(decision_prev);
            ted_product_old <= slicer_in_prev * 22'($signed(d_cur));
        end
    end

    // Lock compare
    assign lock = error_level < lock_threshold;

    // -------------------------------------------------------------------------
    // Cycle 7: timing error port registers
    // -------------------------------------------------------------------------

    // With d and y taken from one slicer, y[n]*d[n-1] - y[n-1]*d[n] equals
    // e[n]*d[n-1] - e[n-1]*d[n], which stays within +/-777,728. The scaled
    // value is then within 16 bits and the saturation is left out.
    logic signed [22:0] ted_difference;

    assign ted_difference = 23'(ted_product_new) - 23'(ted_product_old);

    // A symbol starts only while the partition accepts strobes, so the
    // enable taken at the strobe needs no register of its own.
    assign ted_usable = stage[7] & ~cfg_customer & symbol_data_mode & symbol_ted_enable & lock;

    always_ff @(posedge ted_clk or negedge rst_n) begin
        if (!rst_n) begin
            ted_value <= 16'd0;
        end else begin
            ted_value <= 16'(ted_difference >>> 5);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ted_valid <= 1'b0;
        end else begin
            ted_valid <= ted_usable;
        end
    end

endmodule
