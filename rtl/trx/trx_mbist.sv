// -----------------------------------------------------------------------------
// trx_mbist.sv    March C- engine for the partition SRAMs
// -----------------------------------------------------------------------------

module trx_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        mbist_start,
    output logic        mbist_done,
    output logic        mbist_fail,
    output logic        bist_busy,

    output logic        stop_req,
    input  logic        stopped,
    output logic        clear_req,
    input  logic        clear_active,

    output logic        bist_en,
    output logic        bist_a_men,
    output logic        bist_a_ren,
    output logic        bist_a_wen,
    output logic [7:0]  bist_a_addr,
    output logic [31:0] bist_a_din,
    output logic        bist_b_men,
    output logic        bist_b_ren,
    output logic        bist_b_wen,
    output logic [7:0]  bist_b_addr,
    output logic [31:0] bist_b_din,

    input  logic [31:0] echo_coef_a_dout,
    input  logic [31:0] echo_coef_b_dout,
    input  logic [15:0] echo_hist_a_dout,
    input  logic [15:0] echo_hist_b_dout,
    input  logic [31:0] fbf_coef_a_dout,
    input  logic [31:0] fbf_coef_b_dout
);

    typedef enum logic [2:0] {
        IDLE,
        STOP,
        ENTER,
        MARCH,
        LEAVE,
        CLEAR
    } state_t;

    state_t     state;
    logic [1:0] wait_count;
    logic       engine_clk;

    // The engine is clocked from the start request to its return to IDLE.
    // Every register below already holds its IDLE value when the clock
    // stops, since LEAVE and CLEAR flush the pin and compare stages.
    clock_gate u_engine_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (mbist_start | bist_busy),
        .test_enable (scan_en),
        .gclk        (engine_clk)
    );

    // -------------------------------------------------------------------------
    // March position
    // -------------------------------------------------------------------------

    logic [2:0] element;
    logic       second;
    logic       port_b;
    logic [7:0] address;
    logic       descending;
    logic       descending_next;
    logic       single;
    logic       element_end;
    logic       access_write;
    logic       access_value;
    logic       march_end;

    // March C-: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
    assign descending      = (element == 3'd3) || (element == 3'd4);
    assign descending_next = (element == 3'd2) || (element == 3'd3);
    assign single          = (element == 3'd0) || (element == 3'd5);
    assign element_end     = (single || second) && (address == (descending ? 8'h00 : 8'hFF));
    assign march_end       = element_end && (element == 3'd5) && port_b;

    always_comb begin
        if (element == 3'd0) begin
            access_write = 1'b1;
            access_value = 1'b0;
        end else if (element == 3'd5) begin
            access_write = 1'b0;
            access_value = 1'b0;
        end else begin
            access_write = second;
            access_value = second ^ ((element == 3'd2) || (element == 3'd4));
        end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= 3'd0;
            second  <= 1'b0;
            port_b  <= 1'b0;
            address <= 8'd0;
        end else if (state != MARCH) begin
            element <= 3'd0;
            second  <= 1'b0;
            port_b  <= 1'b0;
            address <= 8'd0;
        end else if (element_end) begin
            second  <= 1'b0;
            address <= descending_next ? 8'hFF : 8'h00;
            if (element == 3'd5) begin
                element <= 3'd0;
                port_b  <= 1'b1;
            end else begin
                element <= element + 3'd1;
            end
        end else if (single || second) begin
            second  <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
        end else begin
            second <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // BIST_EN changes only between two cycles in which every MEN and BIST_MEN
    // is low. The ENTER and LEAVE waits give those cycles, and ENTER adds one
    // more for an engine access issued in the last host slot before the stop.
    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= 2'd0;
            stop_req   <= 1'b0;
            bist_en    <= 1'b0;
            clear_req  <= 1'b0;
            bist_busy  <= 1'b0;
        end else begin
            clear_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (mbist_start) begin
                        state     <= STOP;
                        stop_req  <= 1'b1;
                        bist_busy <= 1'b1;
                    end
                end
                STOP: begin
                    wait_count <= 2'd0;
                    if (stopped) begin
                        state <= ENTER;
                    end
                end
                ENTER: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        state   <= MARCH;
                        bist_en <= 1'b1;
                    end
                end
                MARCH: begin
                    wait_count <= 2'd0;
                    if (march_end) begin
                        state <= LEAVE;
                    end
                end
                LEAVE: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd1) begin
                        bist_en <= 1'b0;
                    end
                    if (wait_count == 2'd2) begin
                        clear_req <= 1'b1;
                        stop_req  <= 1'b0;
                    end
                    if (wait_count == 2'd3) begin
                        state <= CLEAR;
                    end
                end
                CLEAR: begin
                    if (!clear_active) begin
                        state     <= IDLE;
                        bist_busy <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Memory pins
    // -------------------------------------------------------------------------

    logic       issue;
    logic       men_a;
    logic       men_b;
    logic       wen;
    logic       ren;
    logic       data_value;
    logic [7:0] pin_address;

    assign issue = (state == MARCH);

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            men_a       <= 1'b0;
            men_b       <= 1'b0;
            wen         <= 1'b0;
            ren         <= 1'b0;
            data_value  <= 1'b0;
            pin_address <= 8'd0;
        end else begin
            men_a       <= issue & ~port_b;
            men_b       <= issue & port_b;
            wen         <= issue & access_write;
            ren         <= issue & ~access_write;
            data_value  <= access_value;
            pin_address <= address;
        end
    end

    assign bist_a_men  = men_a;
    assign bist_a_ren  = ren;
    assign bist_a_wen  = wen;
    assign bist_a_addr = pin_address;
    assign bist_a_din  = {32{data_value}};
    assign bist_b_men  = men_b;
    assign bist_b_ren  = ren;
    assign bist_b_wen  = wen;
    assign bist_b_addr = pin_address;
    assign bist_b_din  = {32{data_value}};

    // -------------------------------------------------------------------------
    // Read capture
    // -------------------------------------------------------------------------

    logic        capture_a;
    logic        capture_b;
    logic        capture_value;
    logic        compare_a;
    logic        compare_b;
    logic        compare_value;
    logic        capture_a_gclk;
    logic        capture_b_gclk;
    logic [31:0] echo_coef_a_row;
    logic [15:0] echo_hist_a_row;
    logic [31:0] fbf_coef_a_row;
    logic [31:0] echo_coef_b_row;
    logic [15:0] echo_hist_b_row;
    logic [31:0] fbf_coef_b_row;

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_a     <= 1'b0;
            capture_b     <= 1'b0;
            capture_value <= 1'b0;
            compare_a     <= 1'b0;
            compare_b     <= 1'b0;
            compare_value <= 1'b0;
        end else begin
            capture_a     <= men_a & ren;
            capture_b     <= men_b & ren;
            capture_value <= data_value;
            compare_a     <= capture_a;
            compare_b     <= capture_b;
            compare_value <= capture_value;
        end
    end

    clock_gate u_capture_a_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture_a),
        .test_enable (scan_en),
        .gclk        (capture_a_gclk)
    );

    clock_gate u_capture_b_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (capture_b),
        .test_enable (scan_en),
        .gclk        (capture_b_gclk)
    );

    // Output rows take the macro pins with no logic in between
    always_ff @(posedge capture_a_gclk or negedge rst_n) begin
        if (!rst_n) begin
            echo_coef_a_row <= 32'd0;
            echo_hist_a_row <= 16'd0;
            fbf_coef_a_row  <= 32'd0;
        end else begin
            echo_coef_a_row <= echo_coef_a_dout;
            echo_hist_a_row <= echo_hist_a_dout;
            fbf_coef_a_row  <= fbf_coef_a_dout;
        end
    end

    always_ff @(posedge capture_b_gclk or negedge rst_n) begin
        if (!rst_n) begin
            echo_coef_b_row <= 32'd0;
            echo_hist_b_row <= 16'd0;
            fbf_coef_b_row  <= 32'd0;
        end else begin
            echo_coef_b_row <= echo_coef_b_dout;
            echo_hist_b_row <= echo_hist_b_dout;
            fbf_coef_b_row  <= fbf_coef_b_dout;
        end
    end

    // -------------------------------------------------------------------------
    // Compare and result
    // -------------------------------------------------------------------------

    logic mismatch_a;
    logic mismatch_b;
    logic fail_seen;

    assign mismatch_a = (echo_coef_a_row != {32{compare_value}})
                      || (echo_hist_a_row != {16{compare_value}})
                      || (fbf_coef_a_row != {32{compare_value}});

    assign mismatch_b = (echo_coef_b_row != {32{compare_value}})
                      || (echo_hist_b_row != {16{compare_value}})
                      || (fbf_coef_b_row != {32{compare_value}});

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_seen  <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else if (state == IDLE && mbist_start) begin
            fail_seen  <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            if ((compare_a && mismatch_a) || (compare_b && mismatch_b)) begin
                fail_seen <= 1'b1;
            end
            if (state == CLEAR && !clear_active) begin
                mbist_done <= 1'b1;
                mbist_fail <= fail_seen;
            end
        end
    end

endmodule
