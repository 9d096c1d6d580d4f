// -----------------------------------------------------------------------------
// tx_shaping_filter.sv    Four-times interpolating transmit filter
// -----------------------------------------------------------------------------

module tx_shaping_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        run,
    input  logic        afe_tx_req,
    output logic [11:0] afe_tx_data,

    input  logic        symbol_ready,
    input  logic [15:0] symbol_value,
    output logic        symbol_take,
    output logic        underrun
);

    // -------------------------------------------------------------------------
    // Tap weights
    // -------------------------------------------------------------------------

    function automatic logic signed [11:0] tap_weight(input logic [1:0] phase, input logic [2:0] index);
        logic signed [11:0] weight;
        case ({phase, index})
            5'b00_000: weight = -12'sd1;
            5'b00_001: weight =  12'sd19;
            5'b00_010: weight = -12'sd79;
            5'b00_011: weight =  12'sd281;
            5'b00_100: weight =  12'sd913;
            5'b00_101: weight = -12'sd143;
            5'b00_110: weight =  12'sd41;
            5'b00_111: weight = -12'sd6;
            5'b01_000: weight = -12'sd4;
            5'b01_001: weight =  12'sd40;
            5'b01_010: weight = -12'sd150;
            5'b01_011: weight =  12'sd627;
            5'b01_100: weight =  12'sd627;
            5'b01_101: weight = -12'sd150;
            5'b01_110: weight =  12'sd40;
            5'b01_111: weight = -12'sd4;
            5'b10_000: weight = -12'sd6;
            5'b10_001: weight =  12'sd41;
            5'b10_010: weight = -12'sd143;
            5'b10_011: weight =  12'sd913;
            5'b10_100: weight =  12'sd281;
            5'b10_101: weight = -12'sd79;
            5'b10_110: weight =  12'sd19;
            5'b10_111: weight = -12'sd1;
            5'b11_011: weight =  12'sd1024;
            default:   weight =  12'sd0;
        endcase
        return weight;
    endfunction

    // -------------------------------------------------------------------------
    // Phase and start
    // -------------------------------------------------------------------------

    logic       run_last;
    logic       start;
    logic [1:0] phase;
    logic [1:0] phase_next;
    logic       entry;

    // The first sample after the run begins is phase 0. Each sample taken by
    // the AFE starts the computation of the following phase.
    assign start      = run & (~run_last | afe_tx_req);
    assign phase_next = run_last ? phase + 2'd1 : 2'd0;
    assign entry      = start & (phase_next == 2'd0);

    assign symbol_take = entry & symbol_ready;
    assign underrun    = entry & ~symbol_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_last <= 1'b0;
            phase    <= 2'd0;
        end else begin
            run_last <= run;
            if (!run) begin
                phase <= 2'd0;
            end else if (start) begin
                phase <= phase_next;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Symbol line
    // -------------------------------------------------------------------------

    logic        line_gclk;
    logic        run_end;
    logic [15:0] line [8];

    assign run_end = run_last & ~run;

    clock_gate u_line_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (entry | run_end),
        .test_enable (scan_en),
        .gclk        (line_gclk)
    );

    always_ff @(posedge line_gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                line[i] <= 16'd0;
            end
        end else if (!run) begin
            for (int i = 0; i < 8; i++) begin
                line[i] <= 16'd0;
            end
        end else begin
            line[0] <= symbol_ready ? symbol_value : 16'd0;
            for (int i = 1; i < 8; i++) begin
                line[i] <= line[i-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Multiply and accumulate
    // -------------------------------------------------------------------------

    logic               mac_gclk;
    logic               issue_active;
    logic [2:0]         tap;
    logic               operand_valid;
    logic               operand_last;
    logic signed [15:0] operand_value;
    logic signed [11:0] operand_weight;
    logic               product_valid;
    logic               product_last;
    logic signed [22:0] product_low;
    logic signed [21:0] product_high;
    logic signed [27:0] accumulator;
    logic               sum_done;

    clock_gate u_mac_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start | issue_active | operand_valid | product_valid | sum_done | run_end),
        .test_enable (scan_en),
        .gclk        (mac_gclk)
    );

    // Issue one tap a cycle
    always_ff @(posedge mac_gclk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            tap          <= 3'd0;
        end else if (!run) begin
            issue_active <= 1'b0;
            tap          <= 3'd0;
        end else if (start) begin
            issue_active <= 1'b1;
            tap          <= 3'd0;
        end else if (issue_active) begin
            issue_active <= (tap != 3'd7);
            tap          <= tap + 3'd1;
        end
    end

    // The weight is split at bit 6 so that each stage holds a 16x6 product and
    // the two halves are summed into the accumulator in the next stage.
    always_ff @(posedge mac_gclk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid  <= 1'b0;
            operand_last   <= 1'b0;
            operand_value  <= 16'sd0;
            operand_weight <= 12'sd0;
            product_valid  <= 1'b0;
            product_last   <= 1'b0;
            product_low    <= 23'sd0;
            product_high   <= 22'sd0;
        end else begin
            operand_valid  <= run & ~start & issue_active;
            operand_last   <= (tap == 3'd7);
            operand_value  <= line[tap];
            operand_weight <= tap_weight(phase, tap);
            product_valid  <= run & ~start & operand_valid;
            product_last   <= operand_last;
            product_low    <= operand_value * $signed({1'b0, operand_weight[5:0]});
            product_high   <= operand_value * $signed(operand_weight[11:6]);
        end
    end

    always_ff @(posedge mac_gclk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 28'sd0;
            sum_done    <= 1'b0;
        end else if (!run || start) begin
            accumulator <= 28'sd0;
            sum_done    <= 1'b0;
        end else begin
            if (product_valid) begin
                accumulator <= accumulator + 28'(product_low) + (28'(product_high) <<< 6);
            end
            sum_done <= product_valid & product_last;
        end
    end

    // -------------------------------------------------------------------------
    // Sample registers
    // -------------------------------------------------------------------------

    logic signed [14:0] scaled;
    logic               sample_gclk;

    assign scaled = accumulator[27:13];

    clock_gate u_sample_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (~run | sum_done),
        .test_enable (scan_en),
        .gclk        (sample_gclk)
    );

    always_ff @(posedge sample_gclk or negedge rst_n) begin
        if (!rst_n) begin
            afe_tx_data <= 12'd0;
        end else if (!run) begin
            afe_tx_data <= 12'd0;
        end else if (sum_done) begin
            if (scaled > 15'sd2047) begin
                afe_tx_data <= 12'h7FF;
            end else if (scaled < -15'sd2048) begin
                afe_tx_data <= 12'h800;
            end else begin
                afe_tx_data <= scaled[11:0];
            end
        end
    end

endmodule
