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
    input  logic [7:0]  tick_cycles,
    input  logic [8:0]  usable_cycles,
    input  logic        config_load,

    input  logic [15:0] ted_n0_value,
    input  logic        ted_n0_valid,
    input  logic [15:0] ted_n1_value,
    input  logic        ted_n1_valid,

    output logic [11:0] phase_cmd,
    output logic        phase_valid,
    output logic [23:0] phase,
    output logic [23:0] freq
);

    logic               enabled;
    logic [4:0]         kp_copy;
    logic [4:0]         ki_copy;
    logic [5:0]         limit_copy;
    logic [7:0]         tick_copy;
    logic [8:0]         usable_copy;

    logic               valid_n0;
    logic               valid_n1;
    logic signed [15:0] error_n0;
    logic signed [15:0] error_n1;
    logic [8:0]         age_n0;
    logic [8:0]         age_n1;
    logic               recent_n0;
    logic               recent_n1;
    logic               usable_n0;
    logic               usable_n1;
    logic               pending_n1;
    logic [7:0]         since_update;
    logic               tick_due;

    logic               take_update;
    logic               take_tick;
    logic               halve;
    logic signed [15:0] error;
    logic signed [27:0] error_scaled;
    logic signed [27:0] proportional_wide;
    logic signed [20:0] proportional;
    logic signed [27:0] integral;

    logic               stage1_update;
    logic               stage1_tick;
    logic               stage1_halve;
    logic [5:0]         stage1_limit;
    logic signed [20:0] stage1_proportional;
    logic signed [27:0] stage1_integral;

    logic signed [28:0] freq_sum;
    logic signed [23:0] freq_next;

    logic               stage2_valid;
    logic               stage2_halve;
    logic [5:0]         stage2_limit;
    logic [19:0]        stage2_proportional;
    logic signed [22:0] stage2_above_base;
    logic signed [22:0] stage2_below_base;
    logic signed [19:0] bound_stage2;
    logic signed [22:0] above_offset;
    logic signed [22:0] below_offset;

    logic signed [18:0] bound;
    logic signed [22:0] freq_step;
    logic [19:0]        sum;
    logic               above_limit;
    logic               below_limit;
    logic signed [18:0] scaled;
    logic signed [18:0] step_next;

    logic               stage3_valid;
    logic signed [18:0] step;
    logic               stage4_valid;

    logic               gclk_copies;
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
    // is copied here before use. The copies load after each write of
    // LOOP_GAIN or LOOP_TIMING and throughout reset, and need no reset of
    // their own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= loop_enable;
        end
    end

    clock_gate u_cg_copies (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (config_load),
        .test_enable (scan_en),
        .gclk        (gclk_copies)
    );

    always_ff @(posedge gclk_copies) begin
        kp_copy     <= kp;
        ki_copy     <= ki;
        limit_copy  <= limit;
        tick_copy   <= tick_cycles;
        usable_copy <= usable_cycles;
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

    // The age loads the window at each error and counts down, so a pair
    // counts as usable in the cycle of its error and for usable_cycles - 1
    // cycles after it. A window of 0 acts as 1.
    assign recent_n0 = age_n0[8:1] != 8'd0;
    assign recent_n1 = age_n1[8:1] != 8'd0;
    assign usable_n0 = valid_n0 || recent_n0;
    assign usable_n1 = valid_n1 || recent_n1;

    // The count since the last update saturates at 255 rather than at the
    // tick period, so a new period applies at once whatever the count.
    assign tick_due = since_update >= tick_copy;

    // error age and cycles since the last update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_n0       <= '0;
            age_n1       <= '0;
            since_update <= '0;
        end else begin
            if (valid_n0) begin
                age_n0 <= usable_copy;
            end else if (recent_n0) begin
                age_n0 <= age_n0 - 9'd1;
            end

            if (valid_n1) begin
                age_n1 <= usable_copy;
            end else if (recent_n1) begin
                age_n1 <= age_n1 - 9'd1;
            end

            if (take_update || take_tick) begin
                since_update <= 8'd1;
            end else if (since_update != 8'hFF) begin
                since_update <= since_update + 8'd1;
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
    assign take_tick   = enabled && !usable_n0 && !usable_n1 && tick_due;
    assign halve       = usable_n0 && usable_n1;

    // The error counts in command steps, 4,096 phase LSBs each.
    assign error_scaled      = {error, 12'd0};
    assign proportional_wide = error_scaled >>> kp_copy;
    assign integral          = (error_scaled >>> ki_copy) >>> halve;

    // A proportional term beyond 20 bits engages the limit whatever the
    // frequency term, so it is saturated there to keep the later adders short.
    always_comb begin
        if (proportional_wide > 28'sd1048575) begin
            proportional = 21'h0FFFFF;
        end else if (proportional_wide < -28'sd1048576) begin
            proportional = 21'h100000;
        end else begin
            proportional = 21'(proportional_wide);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_n1    <= 1'b0;
            stage1_update <= 1'b0;
            stage1_tick   <= 1'b0;
        end else begin
            pending_n1    <= enabled && valid_n0 && valid_n1;
            stage1_update <= take_update;
            stage1_tick   <= take_tick;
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
            stage1_limit        <= '0;
            stage1_proportional <= '0;
            stage1_integral     <= '0;
        end else begin
            stage1_halve        <= take_update && halve;
            stage1_limit        <= limit_copy;
            stage1_proportional <= take_update ? proportional : 21'sd0;
            stage1_integral     <= integral;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: frequency integrator
    // -------------------------------------------------------------------------

    // saturating frequency sum
    assign freq_sum = 29'(signed'(freq)) + 29'(stage1_integral);

    always_comb begin
        if (freq_sum > 29'sd8388607) begin
            freq_next = 24'h7FFFFF;
        end else if (freq_sum < -29'sd8388608) begin
            freq_next = 24'h800000;
        end else begin
            freq_next = 24'(freq_sum);
        end
    end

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
            freq <= freq_next;
        end
    end

    // The limit test is moved ahead as offsets added to the proportional
    // term, so stage 3 holds one carry chain. With halving, step > bound
    // means sum > 2 * bound + 1 and step < -bound means sum < -2 * bound.
    assign bound_stage2 = 20'(signed'({1'b0, stage1_limit, 12'd0}));
    assign above_offset = stage1_halve ? -(23'(bound_stage2) * 2 + 23'sd2) : -(23'(bound_stage2) + 23'sd1);
    assign below_offset = stage1_halve ? 23'(bound_stage2) * 2 : 23'(bound_stage2);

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
            stage2_limit        <= '0;
            stage2_proportional <= '0;
            stage2_above_base   <= '0;
            stage2_below_base   <= '0;
        end else begin
            stage2_halve        <= stage1_halve;
            stage2_limit        <= stage1_limit;
            stage2_proportional <= stage1_proportional[19:0];
            stage2_above_base   <= 23'(stage1_proportional) + above_offset;
            stage2_below_base   <= 23'(stage1_proportional) + below_offset;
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

    // A step inside the limit fits in 19 bits, so the sum is formed on the
    // low 20 bits only.
    assign bound       = 19'(signed'({1'b0, stage2_limit, 12'd0}));
    assign freq_step   = 23'(signed'(freq[23:8]));
    assign sum         = stage2_proportional + 20'(freq_step);
    assign above_limit = (stage2_above_base + freq_step) >= 23'sd0;
    assign below_limit = (stage2_below_base + freq_step) < 23'sd0;
    assign scaled      = stage2_halve ? sum[19:1] : sum[18:0];

    always_comb begin
        if (above_limit) begin
            step_next = bound;
        end else if (below_limit) begin
            step_next = -bound;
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
