// -----------------------------------------------------------------------------
// mbist_ctrl.sv    Memory BIST control and jitter-buffer March engine
// -----------------------------------------------------------------------------

module mbist_ctrl (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            start,
    output logic            busy,
    output logic            done,
    output logic            fail,
    output logic [7:0]      fails,

    output logic [3:0]      trx_start,
    input  logic [3:0]      trx_done,
    input  logic [3:0]      trx_fail,

    output logic            jb_hold,
    output logic            jb_clear,
    input  logic            jb_clearing,

    output logic            bist_en,
    output logic            bist_a_men,
    output logic            bist_a_ren,
    output logic            bist_a_wen,
    output logic            bist_b_men,
    output logic            bist_b_ren,
    output logic            bist_b_wen,
    output logic [7:0]      bist_addr,
    output logic [15:0]     bist_din,
    input  logic [3:0][15:0] jb_a_dout,
    input  logic [3:0][15:0] jb_b_dout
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
    logic [3:0]  trx_seen;
    logic [3:0]  trx_done_last;
    logic [3:0]  trx_fail_seen;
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

    logic        check_pins;
    logic        check_row;
    logic        check;
    logic        expect_pins;
    logic        expect_row;
    logic        expected;
    logic        port_pins;
    logic        port_row;
    logic        port_check;

    logic        gclk_march;

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    assign launch   = start && !busy;
    assign marching = (state == MARCH);

    always_ff @(posedge clk or negedge rst_n) begin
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

                CLEAR: begin
                    if (!jb_clearing && !jb_clear) begin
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
    // Partition engines
    // -------------------------------------------------------------------------

    // A partition holds done until its next start, so only a rising done
    // after this start counts.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trx_done_last <= '0;
            trx_seen      <= '0;
            trx_fail_seen <= '0;
        end else begin
            trx_done_last <= trx_done;
            for (int k = 0; k < 4; k++) begin
                if (launch) begin
                    trx_seen[k]      <= 1'b0;
                    trx_fail_seen[k] <= 1'b0;
                end else if (busy && trx_done[k] && !trx_done_last[k]) begin
                    trx_seen[k]      <= 1'b1;
                    trx_fail_seen[k] <= trx_fail[k];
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
            bist_a_men <= 1'b0;
            bist_a_ren <= 1'b0;
            bist_a_wen <= 1'b0;
            bist_b_men <= 1'b0;
            bist_b_ren <= 1'b0;
            bist_b_wen <= 1'b0;
            bist_addr  <= '0;
            bist_din   <= '0;
        end else begin
            bist_a_men <= marching && !port_b;
            bist_a_ren <= marching && !port_b && op_read;
            bist_a_wen <= marching && !port_b && op_write;
            bist_b_men <= marching && port_b;
            bist_b_ren <= marching && port_b && op_read;
            bist_b_wen <= marching && port_b && op_write;
            bist_addr  <= address;
            bist_din   <= {16{pattern}};
        end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    // A read on the pins in cycle k is taken into the buffer's row register
    // at the end of cycle k + 1 and compared in cycle k + 2.
    always_ff @(posedge gclk_march or negedge rst_n) begin
        if (!rst_n) begin
            check_pins  <= 1'b0;
            check_row   <= 1'b0;
            check       <= 1'b0;
            expect_pins <= 1'b0;
            expect_row  <= 1'b0;
            expected    <= 1'b0;
            port_pins   <= 1'b0;
            port_row    <= 1'b0;
            port_check  <= 1'b0;
        end else begin
            check_pins  <= marching && op_read;
            check_row   <= check_pins;
            check       <= check_row;
            expect_pins <= pattern;
            expect_row  <= expect_pins;
            expected    <= expect_row;
            port_pins   <= port_b;
            port_row    <= port_pins;
            port_check  <= port_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jb_fail <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (launch) begin
                    jb_fail[k] <= 1'b0;
                end else if (check && ((port_check ? jb_b_dout[k] : jb_a_dout[k]) != {16{expected}})) begin
                    jb_fail[k] <= 1'b1;
                end
            end
        end
    end

    assign fails = {jb_fail, trx_fail_seen};
    assign fail  = |fails;

endmodule
