// -----------------------------------------------------------------------------
// timing_loop.sv    Shared timing loop and phase command
// -----------------------------------------------------------------------------

module timing_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        loop_enable,
    input  logic [4:0]  kp,
    input  logic [4:0]  ki,
    input  logic [5:0]  limit,

    input  logic [15:0] ted_n0_value,
    input  logic        ted_n0_valid,
    input  logic [15:0] ted_n1_value,
    input  logic        ted_n1_valid,

    output logic [11:0] phase_cmd,
    output logic        phase_valid,
    output logic [23:0] phase,
    output logic [23:0] freq
);

    localparam int          USABLE_CYCLES = 200;
    localparam int          TICK_CYCLES   = 98;
    localparam logic [7:0]  AGE_START     = 8'(USABLE_CYCLES - 1);
    localparam logic [6:0]  TICK_DUE      = 7'(TICK_CYCLES);

    logic               enabled;
    logic [4:0]         kp_copy;
    logic [4:0]         ki_copy;
    logic [5:0]         limit_copy;

    logic               valid_n0;
    logic               valid_n1;
    logic signed [15:0] error_n0;
    logic signed [15:0] error_n1;
    logic [7:0]         age_n0;
    logic [7:0]         age_n1;
    logic               usable_n0;
    logic               usable_n1;
    logic               pending_n1;
    logic [6:0]         since_update;

    logic               take_update;
    logic               take_tick;
    logic signed [15:0] error;
    logic signed [15:0] proportional;
    logic signed [15:0] integral;

    logic               stage1_update;
    logic               stage1_tick;
    logic               stage1_halve;
    logic signed [15:0] stage1_proportional;
    logic signed [15:0] stage1_integral;

    logic               stage2_valid;
    logic               stage2_halve;
    logic [7:0]         stage2_proportional;
    logic signed [17:0] stage2_above_base;
    logic signed [17:0] stage2_below_base;
    logic signed [17:0] above_offset;
    logic signed [17:0] below_offset;

    logic signed [17:0] limit_wide;
    logic [7:0]         sum;
    logic               above_limit;
    logic               below_limit;
    logic signed [6:0]  scaled;
    logic signed [6:0]  step_next;

    logic               stage3_valid;
    logic signed [6:0]  step;
    logic               stage4_valid;

    logic               gclk_input_n0;
    logic               gclk_input_n1;
    logic               gclk_stage1;
    logic               gclk_stage2;
    logic               gclk_stage2_terms;
    logic               gclk_stage3;
    logic               gclk_phase;
    logic               gclk_command;

    // -------------------------------------------------------------------------
    // Configuration copies
    // -------------------------------------------------------------------------

    // The configuration comes across the die from the register file, so it
    // is copied here before use. The gains and limit load in every cycle,
    // reset included, and need no reset of their own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= loop_enable;
        end
    end

    always_ff @(posedge clk) begin
        kp_copy    <= kp;
        ki_copy    <= ki;
        limit_copy <= limit;
    end

    // -------------------------------------------------------------------------
    // Loop input register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_n0 <= 1'b0;
            valid_n1 <= 1'b0;
        end else begin
            valid_n0 <= ted_n0_valid;
            valid_n1 <= ted_n1_valid;
        end
    end

    clock_gate u_cg_input_n0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ted_n0_valid),
        .test_enable (scan_en),
        .gclk        (gclk_input_n0)
    );

    clock_gate u_cg_input_n1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ted_n1_valid),
        .test_enable (scan_en),
        .gclk        (gclk_input_n1)
    );

    always_ff @(posedge gclk_input_n0 or negedge rst_n) begin
        if (!rst_n) begin
            error_n0 <= '0;
        end else begin
            error_n0 <= ted_n0_value;
        end
    end

    always_ff @(posedge gclk_input_n1 or negedge rst_n) begin
        if (!rst_n) begin
            error_n1 <= '0;
        end else begin
            error_n1 <= ted_n1_value;
        end
    end

    // -------------------------------------------------------------------------
    // Usable pairs and local tick
    // -------------------------------------------------------------------------

    // A pair counts as usable in the cycle of its error and for the 199
    // cycles after it.
    assign usable_n0 = valid_n0 || (age_n0 != 8'd0);
    assign usable_n1 = valid_n1 || (age_n1 != 8'd0);

    // error age and cycles since the last update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_n0       <= '0;
            age_n1       <= '0;
            since_update <= '0;
        end else begin
            if (valid_n0) begin
                age_n0 <= AGE_START;
            end else if (age_n0 != 8'd0) begin
                age_n0 <= age_n0 - 8'd1;
            end

            if (valid_n1) begin
                age_n1 <= AGE_START;
            end else if (age_n1 != 8'd0) begin
                age_n1 <= age_n1 - 8'd1;
            end

            if (take_update || take_tick) begin
                since_update <= 7'd1;
            end else if (since_update != TICK_DUE) begin
                since_update <= since_update + 7'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: select the error, gains and division by the usable count
    // -------------------------------------------------------------------------

    // Errors of both pairs in one cycle are taken one after the other, n1
    // one cycle late from its held input register.
    always_comb begin
        if (valid_n0) begin
            error = error_n0;
        end else begin
            error = error_n1;
        end
    end

    assign take_update = enabled && (valid_n0 || valid_n1 || pending_n1);
    assign take_tick   = enabled && !usable_n0 && !usable_n1 && since_update == TICK_DUE;

    // gains, and the integral term divided by the usable count
    assign proportional = error >>> kp_copy;
    assign integral     = (error >>> ki_copy) >>> (usable_n0 && usable_n1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_n1 <= 1'b0;
            stage1_update  <= 1'b0;
            stage1_tick    <= 1'b0;
        end else begin
            pending_n1 <= enabled && valid_n0 && valid_n1;
            stage1_update  <= take_update;
            stage1_tick    <= take_tick;
        end
    end

    // A local tick steps by the frequency term alone, without division.
    clock_gate u_cg_stage1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (take_update || take_tick),
        .test_enable (scan_en),
        .gclk        (gclk_stage1)
    );

    always_ff @(posedge gclk_stage1 or negedge rst_n) begin
        if (!rst_n) begin
            stage1_halve        <= 1'b0;
            stage1_proportional <= '0;
            stage1_integral     <= '0;
        end else begin
            stage1_halve        <= take_update && usable_n0 && usable_n1;
            stage1_proportional <= take_update ? proportional : 16'sd0;
            stage1_integral     <= integral;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: frequency integrator
    // -------------------------------------------------------------------------

    // The limit test is moved ahead as offsets added to the proportional
    // term, so stage 3 holds one carry chain. With halving, step > limit
    // means sum > 2 * limit + 1 and step < -limit means sum < -2 * limit.
    assign limit_wide   = 18'(signed'({1'b0, limit_copy}));
    assign above_offset = stage1_halve ? -(2 * limit_wide + 18'sd2) : -(limit_wide + 18'sd1);
    assign below_offset = stage1_halve ? 2 * limit_wide : limit_wide;

    clock_gate u_cg_stage2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage1_update),
        .test_enable (scan_en),
        .gclk        (gclk_stage2)
    );

    always_ff @(posedge gclk_stage2 or negedge rst_n) begin
        if (!rst_n) begin
            freq <= '0;
        end else begin
            freq <= freq + 24'(stage1_integral);
        end
    end

    clock_gate u_cg_stage2_terms (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage1_update || stage1_tick),
        .test_enable (scan_en),
        .gclk        (gclk_stage2_terms)
    );

    always_ff @(posedge gclk_stage2_terms or negedge rst_n) begin
        if (!rst_n) begin
            stage2_halve        <= 1'b0;
            stage2_proportional <= '0;
            stage2_above_base   <= '0;
            stage2_below_base   <= '0;
        end else begin
            stage2_halve        <= stage1_halve;
            stage2_proportional <= stage1_proportional[7:0];
            stage2_above_base   <= 18'(stage1_proportional) + above_offset;
            stage2_below_base   <= 18'(stage1_proportional) + below_offset;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_update || stage1_tick;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: step from the updated frequency term, limited
    // -------------------------------------------------------------------------

    assign sum         = stage2_proportional + freq[15:8];
    assign above_limit = (stage2_above_base + 18'(signed'(freq[23:8]))) >= 18'sd0;
    assign below_limit = (stage2_below_base + 18'(signed'(freq[23:8]))) < 18'sd0;
    assign scaled      = stage2_halve ? sum[7:1] : sum[6:0];

    always_comb begin
        if (above_limit) begin
            step_next = 7'(limit_wide);
        end else if (below_limit) begin
            step_next = 7'(-limit_wide);
        end else begin
            step_next = scaled;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    clock_gate u_cg_stage3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gclk        (gclk_stage3)
    );

    always_ff @(posedge gclk_stage3 or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else begin
            step <= step_next;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: phase accumulator
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    clock_gate u_cg_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .gclk        (gclk_phase)
    );

    always_ff @(posedge gclk_phase or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= phase + 24'(step);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 5: phase command port register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= stage4_valid;
        end
    end

    clock_gate u_cg_command (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage4_valid),
        .test_enable (scan_en),
        .gclk        (gclk_command)
    );

    always_ff @(posedge gclk_command or negedge rst_n) begin
        if (!rst_n) begin
            phase_cmd <= '0;
        end else begin
            phase_cmd <= phase[23:12];
        end
    end

endmodule
