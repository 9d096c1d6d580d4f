// -----------------------------------------------------------------------------
// trellis_decoder.sv    16-state Viterbi decoder and descrambler
// -----------------------------------------------------------------------------

module trellis_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_start,
    input  logic        accept,
    input  logic        cfg_customer,
    input  logic        data_mode,
    input  logic [13:0] y_wrapped,
    input  logic        y_valid,

    output logic [3:0]  rx_bits,
    output logic        rx_bits_valid,
    output logic        busy
);

    localparam int STATES = 16;
    localparam int DEPTH  = 32;

    // Schedule in symbol cycles
    localparam int BRANCH_CYCLE = 7;
    localparam int ACS_FIRST    = 8;
    localparam int ACS_LAST     = ACS_FIRST + STATES - 1;
    localparam int MIN_FIRST    = ACS_FIRST + 1;
    localparam int MIN_LAST     = ACS_LAST + 1;
    localparam int TRACE_FIRST  = MIN_LAST + 1;
    localparam int TRACE_LAST   = TRACE_FIRST + DEPTH;
    localparam int OUTPUT_CYCLE = TRACE_LAST + 1;

    // -------------------------------------------------------------------------
    // Symbol control
    // -------------------------------------------------------------------------

    logic       symbol_run;
    logic       start;
    logic [5:0] cycle;
    logic       restart;
    logic       exit_held;
    logic       data_exit;

    // Mode taken at the strobe, held until the decoder starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_run <= 1'b0;
        end else if (sym_start) begin
            symbol_run <= data_mode & accept;
        end else if (y_valid) begin
            symbol_run <= 1'b0;
        end
    end

    assign start = y_valid & symbol_run;

    logic work_enable;
    logic work_clk;

    assign work_enable = start | busy;

    clock_gate u_work_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (work_enable),
        .test_enable (scan_en),
        .gclk        (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 6'd0;
        end else if (start) begin
            cycle <= 6'(BRANCH_CYCLE);
        end else if (cycle == 6'(OUTPUT_CYCLE)) begin
            cycle <= 6'd0;
        end else if (cycle != 6'd0) begin
            cycle <= cycle + 6'd1;
        end
    end

    assign busy = cycle != 6'd0;

    // Outside data mode the decoder returns to its initial state. A symbol
    // taken in data mode completes first, so an exit during its cycles 1 to
    // 58 is held and acts once the decoder is idle.
    assign data_exit = ~(data_mode & accept);
    assign restart   = ~symbol_run & ~busy & (exit_held | data_exit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exit_held <= 1'b0;
        end else if (restart) begin
            exit_held <= 1'b0;
        end else if (data_exit) begin
            exit_held <= 1'b1;
        end
    end

    logic acs_active;
    logic min_active;
    logic trace_first;
    logic output_cycle;

    assign acs_active   = (cycle >= 6'(ACS_FIRST)) && (cycle <= 6'(ACS_LAST));
    assign min_active   = (cycle >= 6'(MIN_FIRST)) && (cycle <= 6'(MIN_LAST));
    assign trace_first  = cycle == 6'(TRACE_FIRST);
    assign output_cycle = cycle == 6'(OUTPUT_CYCLE);

    // -------------------------------------------------------------------------
    // Branch metrics and uncoded bits, cycle 6
    // -------------------------------------------------------------------------

    // Coset c has its points at 256 * (8u + 2c - 31) modulo 64 symbol units.
    // dist is the offset from the nearest point in [-1024, 1023] LSB, so a
    // sample halfway between two points goes to the upper one.
    logic [13:0] coset_offset   [4];
    logic [10:0] coset_distance [4];
    logic [10:0] distance_magnitude [4];
    logic [6:0]  branch_new     [4];
    logic [2:0]  uncoded_new    [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            coset_offset[c]       = y_wrapped - 14'(256 * (2 * c - 31));
            coset_distance[c]     = coset_offset[c][10:0];
            uncoded_new[c]        = 3'((coset_offset[c] + 14'd1024) >> 11);
            distance_magnitude[c] = coset_distance[c][10] ? 11'(-coset_distance[c]) : coset_distance[c];
            branch_new[c]         = (distance_magnitude[c] == 11'd1024) ? 7'd127 : distance_magnitude[c][9:3];
        end
    end

    // -------------------------------------------------------------------------
    // Path memory
    // -------------------------------------------------------------------------

    // decision_new and uncoded_history[0] belong to the symbol being decoded,
    // decision_history[j] to the symbol j + 1 places older.
    logic        history_clk;
    logic [6:0]  branch_metric    [4];
    logic [15:0] decision_new;
    logic [15:0] decision_history [DEPTH];
    logic [11:0] uncoded_history  [DEPTH+1];

    clock_gate u_history_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start),
        .test_enable (scan_en),
        .gclk        (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                branch_metric[c] <= 7'd0;
            end
            for (int j = 0; j < DEPTH; j++) begin
                decision_history[j] <= 16'd0;
            end
            for (int j = 0; j <= DEPTH; j++) begin
                uncoded_history[j] <= 12'd0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                branch_metric[c] <= branch_new[c];
            end
            decision_history[0] <= decision_new;
            for (int j = 1; j < DEPTH; j++) begin
                decision_history[j] <= decision_history[j-1];
            end
            uncoded_history[0] <= {uncoded_new[3], uncoded_new[2], uncoded_new[1], uncoded_new[0]};
            for (int j = 1; j <= DEPTH; j++) begin
                uncoded_history[j] <= uncoded_history[j-1];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Path metrics
    // -------------------------------------------------------------------------

    // The stored metrics are not normalized. The previous minimum is taken
    // off the branch metrics instead, which gives the same sums as
    // normalized metrics because no metric can leave the 12-bit range.
    logic        fresh;
    logic [11:0] metric_min;
    logic [3:0]  best_state;
    logic [11:0] branch_offset [4];
    logic        output_clk;

    // The flag, the output count, the descrambler and rx_bits change only at
    // a restart, at the first trace-back step or in the output cycle.
    clock_gate u_output_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (restart | trace_first | output_cycle),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b1;
        end else if (restart) begin
            fresh <= 1'b1;
        end else if (trace_first) begin
            fresh <= 1'b0;
        end
    end

    logic offset_clk;

    clock_gate u_offset_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (cycle == 6'(BRANCH_CYCLE)),
        .test_enable (scan_en),
        .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                branch_offset[c] <= 12'd0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                branch_offset[c] <= 12'(branch_metric[c]) - (fresh ? 12'd0 : metric_min);
            end
        end
    end

    // Add, compare, select
    logic [3:0]  acs_state;
    logic [3:0]  pred_zero;
    logic [3:0]  pred_one;
    logic [11:0] old_metric [STATES];
    logic [11:0] new_metric [STATES];
    logic [11:0] metric_zero;
    logic [11:0] metric_one;
    logic [11:0] candidate_zero;
    logic [11:0] candidate_one;
    logic        take_one;

    assign acs_state = 4'(cycle - 6'(ACS_FIRST));

    // Predecessors
    assign pred_zero = {acs_state[2], acs_state[1], acs_state[0] ^ acs_state[3], acs_state[3]};
    assign pred_one  = pred_zero ^ 4'b0100;

    assign metric_zero    = fresh ? 12'd0 : old_metric[pred_zero];
    assign metric_one     = fresh ? 12'd0 : old_metric[pred_one];
    assign candidate_zero = metric_zero + branch_offset[{1'b0, acs_state[3]}];
    assign candidate_one  = metric_one + branch_offset[{1'b1, acs_state[3]}];
    assign take_one       = candidate_one < candidate_zero;

    logic acs_clk;

    clock_gate u_acs_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (acs_active),
        .test_enable (scan_en),
        .gclk        (acs_clk)
    );

    always_ff @(posedge acs_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STATES; s++) begin
                new_metric[s] <= 12'd0;
            end
            decision_new <= 16'd0;
        end else begin
            new_metric[STATES-1] <= take_one ? candidate_one : candidate_zero;
            for (int s = 0; s < STATES - 1; s++) begin
                new_metric[s] <= new_metric[s+1];
            end
            decision_new <= {take_one, decision_new[15:1]};
        end
    end

    // Smallest new metric, lowest state among equals
    logic min_clk;

    clock_gate u_min_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (min_active),
        .test_enable (scan_en),
        .gclk        (min_clk)
    );

    always_ff @(posedge min_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_min <= 12'd0;
            best_state <= 4'd0;
        end else if ((cycle == 6'(MIN_FIRST)) || (new_metric[STATES-1] < metric_min)) begin
            metric_min <= new_metric[STATES-1];
            best_state <= 4'(cycle - 6'(MIN_FIRST));
        end
    end

    logic metric_clk;

    clock_gate u_metric_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (trace_first),
        .test_enable (scan_en),
        .gclk        (metric_clk)
    );

    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STATES; s++) begin
                old_metric[s] <= 12'd0;
            end
        end else begin
            for (int s = 0; s < STATES; s++) begin
                old_metric[s] <= new_metric[s];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Trace-back
    // -------------------------------------------------------------------------

    // Each decision row is fetched one cycle ahead of its use
    logic [4:0]  trace_index;
    logic [15:0] trace_row;
    logic [3:0]  trace_state;
    logic        trace_bit;

    assign trace_index = 5'(cycle - 6'(TRACE_FIRST + 1));
    assign trace_bit   = trace_row[trace_state];

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_row   <= 16'd0;
            trace_state <= 4'd0;
        end else if (trace_first) begin
            trace_row   <= decision_new;
            trace_state <= best_state;
        end else begin
            trace_row   <= decision_history[trace_index];
            trace_state <= {trace_state[2], trace_state[1] ^ trace_bit,
                            trace_state[0] ^ trace_state[3], trace_state[3]};
        end
    end

    // Nibble of the symbol 32 places back: b0 from the decision, the uncoded
    // bits from its coset {b0, s[0] of the previous state}, that is {b0, s[3]}.
    logic [1:0] output_coset;
    logic [3:0] decoded_nibble;
    logic [11:0] oldest_uncoded;

    assign oldest_uncoded = uncoded_history[DEPTH];
    assign output_coset   = {trace_bit, trace_state[3]};
    assign decoded_nibble = {oldest_uncoded[3 * output_coset +: 3], trace_bit};

    // -------------------------------------------------------------------------
    // Symbol count
    // -------------------------------------------------------------------------

    logic [5:0] decoded_count;
    logic       nibble_ready;

    assign nibble_ready = output_cycle & (decoded_count == 6'(DEPTH));

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_count <= 6'd0;
        end else if (restart) begin
            decoded_count <= 6'd0;
        end else if (output_cycle && (decoded_count != 6'(DEPTH))) begin
            decoded_count <= decoded_count + 6'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Descrambler and rx_bits port registers
    // -------------------------------------------------------------------------

    // Serial, bit 3 first
    logic [22:0] descrambler;
    logic [22:0] descrambler_next;
    logic [3:0]  descrambled;

    always_comb begin
        descrambler_next = descrambler;
        for (int i = 3; i >= 0; i--) begin
            descrambled[i]   = decoded_nibble[i] ^ descrambler_next[22]
                             ^ (cfg_customer ? descrambler_next[4] : descrambler_next[17]);
            descrambler_next = {descrambler_next[21:0], decoded_nibble[i]};
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            descrambler <= 23'd0;
        end else if (restart) begin
            descrambler <= 23'd0;
        end else if (nibble_ready) begin
            descrambler <= descrambler_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_bits_valid <= 1'b0;
        end else begin
            rx_bits_valid <= nibble_ready;
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_bits <= 4'd0;
        end else if (nibble_ready) begin
            rx_bits <= descrambled;
        end
    end

endmodule
