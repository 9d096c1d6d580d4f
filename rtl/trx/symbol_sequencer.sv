// -----------------------------------------------------------------------------
// symbol_sequencer.sv    Symbol schedule, clear pass and BIST stop
// -----------------------------------------------------------------------------

module symbol_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       rx_strobe,
    input  logic       enable,
    input  logic       stop_req,
    input  logic       clear_req,

    input  logic       busy_echo,
    input  logic       busy_fbf,
    input  logic       busy_ffe,
    input  logic       busy_dec,

    output logic       sym_start,
    output logic       accept,
    output logic       host_slot,
    output logic       clear_active,
    output logic [7:0] clear_addr,
    output logic       stopped,
    output logic       work_done,
    output logic [7:0] work_cycles,
    output logic       overrun
);

    // -------------------------------------------------------------------------
    // Symbol start
    // -------------------------------------------------------------------------

    logic       running;
    logic       pending;
    logic       any_busy;
    logic       work_end;
    logic       start_allowed;
    logic [7:0] count;

    assign any_busy = busy_echo | busy_fbf | busy_ffe | busy_dec;

    // The schedule ends in the first cycle of a running symbol with every
    // engine idle, which is cycle 95 when the echo write-back ends at 94.
    assign work_end = running & ~any_busy;

    assign accept        = enable & ~clear_active & ~stopped;
    assign start_allowed = accept & ~stop_req;

    // sym_start depends only on registers and the strobe port register, never
    // on the engines' busy flags, so no loop forms through an engine.
    assign sym_start = start_allowed & ~running & (rx_strobe | pending);

    assign overrun = start_allowed & rx_strobe & running & ~work_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (sym_start) begin
            running <= 1'b1;
        end else if (work_end) begin
            running <= 1'b0;
        end
    end

    // A strobe that meets a running symbol waits here for its start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (!start_allowed) begin
            pending <= 1'b0;
        end else if (sym_start) begin
            pending <= 1'b0;
        end else if (rx_strobe && running) begin
            pending <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Cycle count and clear address
    // -------------------------------------------------------------------------

    // Cycles from a waiting strobe to the current one, both included. A
    // delayed symbol's count starts from it, so the wait is counted.
    logic [6:0] strobe_age;
    logic       age_gclk;

    clock_gate u_age_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (rx_strobe | pending),
        .test_enable (scan_en),
        .gclk        (age_gclk)
    );

    always_ff @(posedge age_gclk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_age <= 7'd0;
        end else if (rx_strobe) begin
            strobe_age <= 7'd2;
        end else begin
            strobe_age <= strobe_age + 7'd1;
        end
    end

    logic count_gclk;
    logic count_enable;

    assign count_enable = sym_start | clear_req | clear_active | (count != 8'hFF);

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'hFF;
        end else if (sym_start) begin
            count <= pending ? 8'(strobe_age) : 8'd1;
        end else if (count != 8'hFF) begin
            count <= count + 8'd1;
        end
    end

    logic clear_gclk;

    clock_gate u_clear_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_req | clear_active),
        .test_enable (scan_en),
        .gclk        (clear_gclk)
    );

    always_ff @(posedge clear_gclk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= 8'd0;
        end else if (clear_req) begin
            clear_addr <= 8'd0;
        end else if (clear_active) begin
            clear_addr <= clear_addr + 8'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Clear pass
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
        end else if (clear_req) begin
            clear_active <= 1'b1;
        end else if (clear_addr == 8'hFF) begin
            clear_active <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Stop for BIST
    // -------------------------------------------------------------------------

    // The clear pass owns port B of every memory, so BIST waits for its end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped <= 1'b0;
        end else begin
            stopped <= stop_req & ~running & ~clear_active;
        end
    end

    assign host_slot = ~sym_start & ~clear_active & ~stopped & (~running | work_end);

    // -------------------------------------------------------------------------
    // Work length
    // -------------------------------------------------------------------------

    logic length_gclk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_done <= 1'b0;
        end else begin
            work_done <= work_end;
        end
    end

    clock_gate u_length_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (work_end),
        .test_enable (scan_en),
        .gclk        (length_gclk)
    );

    always_ff @(posedge length_gclk or negedge rst_n) begin
        if (!rst_n) begin
            work_cycles <= 8'd0;
        end else begin
            work_cycles <= count;
        end
    end

endmodule
