// -----------------------------------------------------------------------------
// mbist_ctrl.sv    Memory BIST control and jitter-buffer March engine
// -----------------------------------------------------------------------------

module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       start,
    output logic       busy,
    output logic       done,
    output logic       fail,
    output logic [7:0] fails,

    output logic [3:0] trx_start,
    input  logic [3:0] trx_done,
    input  logic [3:0] trx_fail,

    output logic       jb_hold,
    output logic       jb_clear,
    input  logic [3:0] jb_clear_active,
    output logic       jb_ready,

    output logic       bist_en,
    output logic       bist_a_men,
    output logic       bist_a_ren,
    output logic       bist_a_wen,
    output logic       bist_b_men,
    output logic       bist_b_ren,
    output logic       bist_b_wen,
    output logic [7:0] bist_addr,
    output logic       bist_pattern,
    input  logic [3:0] jb_mismatch
);

    typedef enum logic [2:0] {
        IDLE,
        ENTER,
        MARCH,
        LEAVE,
        CLEAR,
        FINISH
    } state_t;

    // March C-: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [1:0] QUIET_CYCLES = 2'd3;

    state_t      state;
    logic [1:0]  wait_count;
    logic [2:0]  element;
    logic [7:0]  address;
    logic        second_op;
    logic        port_b;
    logic [3:0]  trx_done_in;
    logic [3:0]  trx_fail_in;
    logic [3:0]  trx_done_last;
    logic [3:0]  trx_seen;
    logic [3:0]  trx_fail_seen;
    logic [3:0]  clearing;
    logic [3:0]  mismatch;
    logic [3:0]  jb_fail;

    logic        launch;
    logic        marching;
    logic        op_read;
    logic        op_write;
    logic        pattern;
    logic        descending;
    logic        pair_element;
    logic        last_address;
    logic        step_address;
    logic        march_end;

    logic        control_update;
    logic        gclk_control;
    logic        gclk_march;

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    assign launch   = start && !busy;
    assign marching = (state == MARCH);

    // While idle the sequence, the partition results and the buffer results
    // hold still until the next start. A late mismatch also opens the gate,
    // so no result can be lost once busy has fallen.
    assign control_update = start || busy || (|mismatch);

    clock_gate u_cg_control (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (control_update),
        .test_enable (scan_en),
        .gclk        (gclk_control)
    );

    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= '0;
            busy       <= 1'b0;
            done       <= 1'b0;
            trx_start  <= '0;
            jb_hold    <= 1'b0;
            jb_clear   <= 1'b0;
            bist_en    <= 1'b0;
        end else begin
            trx_start <= launch ? 4'hF : 4'h0;
            jb_clear  <= 1'b0;

            case (state)
                IDLE: begin
                    if (launch) begin
                        state      <= ENTER;
                        wait_count <= '0;
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        jb_hold    <= 1'b1;
                    end
                end

                // BIST_EN rises after three quiet cycles, and the first
                // access follows one cycle later.
                ENTER: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == QUIET_CYCLES - 2'd1) begin
                        bist_en <= 1'b1;
                    end
                    if (wait_count == QUIET_CYCLES) begin
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    if (march_end) begin
                        state      <= LEAVE;
                        wait_count <= '0;
                    end
                end

                LEAVE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        bist_en <= 1'b0;
                    end
                    if (wait_count == 2'd3) begin
                        state    <= CLEAR;
                        jb_clear <= 1'b1;
                        jb_hold  <= 1'b0;
                    end
                end

                // The buffers see the clear two cycles after it leaves, and
                // their clear flags come back one cycle later, so the flags
                // are read from the fourth cycle on.
                CLEAR: begin
                    if (wait_count != 2'd3) begin
                        wait_count <= wait_count + 2'd1;
                    end else if (!(|clearing)) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (&trx_seen) begin
                        state <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Return registers
    // -------------------------------------------------------------------------

    // Results and clear flags from the northeast cross the die, so every one
    // of them lands in a register here before any logic. The clear flags
    // reset to one like the buffers' own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trx_done_in <= '0;
            trx_fail_in <= '0;
            clearing    <= '1;
            mismatch    <= '0;
        end else begin
            trx_done_in <= trx_done;
            trx_fail_in <= trx_fail;
            clearing    <= jb_clear_active;
            mismatch    <= jb_mismatch;
        end
    end

    // The clear flags return late, so the clear state itself also holds off
    // register requests at the start of the clear pass.
    assign jb_ready = !(|clearing) && (state != CLEAR);

    // -------------------------------------------------------------------------
    // Partition engines
    // -------------------------------------------------------------------------

    // A partition holds done until its next start, so only a rising done
    // after this start counts. The last value is taken from the start on,
    // which is all that a busy controller compares.
    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            trx_done_last <= '0;
            trx_seen      <= '0;
            trx_fail_seen <= '0;
        end else begin
            trx_done_last <= trx_done_in;
            for (int k = 0; k < 4; k++) begin
                if (launch) begin
                    trx_seen[k]      <= 1'b0;
                    trx_fail_seen[k] <= 1'b0;
                end else if (busy && trx_done_in[k] && !trx_done_last[k]) begin
                    trx_seen[k]      <= 1'b1;
                    trx_fail_seen[k] <= trx_fail_in[k];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // March on the jitter-buffer SRAMs
    // -------------------------------------------------------------------------

    // element, operation and address step
    assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign op_read      = (element != 3'd0) && !second_op;
    assign op_write     = (element == 3'd0) || (pair_element && second_op);
    assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
    assign step_address = !pair_element || second_op;
    assign march_end    = marching && port_b && (element == LAST_ELEMENT) && last_address;

    // data pattern of each element
    always_comb begin
        case (element)
            3'd1:    pattern = second_op;
            3'd2:    pattern = !second_op;
            3'd3:    pattern = second_op;
            3'd4:    pattern = !second_op;
            default: pattern = 1'b0;
        endcase
    end

    clock_gate u_cg_march (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (busy),
        .test_enable (scan_en),
        .gclk        (gclk_march)
    );

    always_ff @(posedge gclk_march or negedge rst_n) begin
        if (!rst_n) begin
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
            port_b    <= 1'b0;
        end else if (!marching) begin
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
            port_b    <= 1'b0;
        end else if (!step_address) begin
            second_op <= 1'b1;
        end else begin
            second_op <= 1'b0;
            if (!last_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
            end else begin
                element <= '0;
                address <= '0;
                port_b  <= 1'b1;
            end
        end
    end

    // pin registers
    always_ff @(posedge gclk_march or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men   <= 1'b0;
            bist_a_ren   <= 1'b0;
            bist_a_wen   <= 1'b0;
            bist_b_men   <= 1'b0;
            bist_b_ren   <= 1'b0;
            bist_b_wen   <= 1'b0;
            bist_addr    <= '0;
            bist_pattern <= 1'b0;
        end else begin
            bist_a_men   <= marching && !port_b;
            bist_a_ren   <= marching && !port_b && op_read;
            bist_a_wen   <= marching && !port_b && op_write;
            bist_b_men   <= marching && port_b;
            bist_b_ren   <= marching && port_b && op_read;
            bist_b_wen   <= marching && port_b && op_write;
            bist_addr    <= address;
            bist_pattern <= pattern;
        end
    end

    // -------------------------------------------------------------------------
    // Jitter-buffer results
    // -------------------------------------------------------------------------

    // Each buffer compares its own reads and returns a mismatch pulse.
    always_ff @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            jb_fail <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (launch) begin
                    jb_fail[k] <= 1'b0;
                end else if (mismatch[k]) begin
                    jb_fail[k] <= 1'b1;
                end
            end
        end
    end

    assign fails = {jb_fail, trx_fail_seen};
    assign fail  = |fails;

endmodule
