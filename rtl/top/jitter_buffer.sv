// -----------------------------------------------------------------------------
// jitter_buffer.sv    Payload FIFO in a two-port SRAM
// -----------------------------------------------------------------------------

module jitter_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        enable,
    input  logic        hold,
    input  logic        clear_req,
    input  logic [8:0]  start_level,
    input  logic        config_load,
    output logic        clear_active,

    input  logic        wr_req,
    input  logic [15:0] wr_data,
    input  logic        rd_req,
    output logic        rd_valid,
    output logic [15:0] rd_data,

    output logic [8:0]  fill,
    output logic [7:0]  overflows,
    output logic [7:0]  underflows,

    input  logic        bist_en,
    input  logic        bist_a_men,
    input  logic        bist_a_ren,
    input  logic        bist_a_wen,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic        bist_b_wen,
    input  logic [7:0]  bist_addr,
    input  logic        bist_pattern,
    output logic        bist_mismatch
);

    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [7:0]  clear_addr;
    logic        started;
    logic        reading;
    logic        open;
    logic        full;
    logic        empty;
    logic        write_issue;
    logic        read_issue;
    logic        write_drop;
    logic        read_miss;

    logic        a_men;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic        b_men;
    logic        b_wen;
    logic [7:0]  b_addr;
    logic [15:0] b_din;
    logic [15:0] a_dout;
    logic [15:0] b_dout;

    logic        enabled;
    logic        held;
    logic        clear_start;
    logic [8:0]  start_copy;
    logic        gclk_start_copy;

    logic        bist_en_pin;
    logic        bist_a_men_pin;
    logic        bist_a_ren_pin;
    logic        bist_a_wen_pin;
    logic        bist_b_men_pin;
    logic        bist_b_ren_pin;
    logic        bist_b_wen_pin;
    logic [7:0]  bist_addr_pin;
    logic        bist_pattern_pin;
    logic        bist_a_read;
    logic        bist_b_read;
    logic        compare_a_row;
    logic        compare_b_row;
    logic        compare_a;
    logic        compare_b;
    logic        expected_row;
    logic        expected;
    logic [15:0] a_dout_q;
    logic [15:0] b_dout_q;
    logic        gclk_bist_pins;
    logic        a_capture;
    logic        b_capture;
    logic        read_capture;
    logic        gclk_a_pins;
    logic        gclk_b_pins;
    logic        gclk_a_row;
    logic        gclk_b_row;
    logic        pointer_update;
    logic        counter_update;
    logic        clear_update;
    logic        compare_update;
    logic        gclk_pointers;
    logic        gclk_counters;
    logic        gclk_clear;
    logic        gclk_compare;

    // -------------------------------------------------------------------------
    // Control entry registers
    // -------------------------------------------------------------------------

    // Configuration and BIST control come across the die to two of the four
    // buffers, so every buffer takes them into registers before any logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled     <= 1'b0;
            held        <= 1'b0;
            clear_start <= 1'b0;
        end else begin
            enabled     <= enable;
            held        <= hold;
            clear_start <= clear_req;
        end
    end

    // The start level loads after each write of JB_START and throughout
    // reset, so it needs no reset of its own.
    clock_gate u_cg_start_copy (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (config_load),
        .test_enable (scan_en),
        .gclk        (gclk_start_copy)
    );

    always_ff @(posedge gclk_start_copy) begin
        start_copy <= start_level;
    end

    // -------------------------------------------------------------------------
    // Issued pointers
    // -------------------------------------------------------------------------

    // Full and empty come from the pointers of issued accesses, so a read and
    // a write never reach one address in the same cycle.
    assign fill  = write_pointer - read_pointer;
    assign full  = fill[8];
    assign empty = (fill == 9'd0);
    assign open  = enabled && !held && !clear_start && !clear_active;

    // accesses issued and dropped
    assign write_issue = open && wr_req && !full;
    assign write_drop  = open && wr_req && full;

    // Reading starts once the fill reaches the start level and then goes on,
    // so every read of an empty buffer counts.
    assign reading     = started || (fill >= start_copy);
    assign read_issue  = open && rd_req && reading && !empty;
    assign read_miss   = open && rd_req && reading && empty;

    // pointers move only on an issued access, a start, a clear or while off
    assign pointer_update = clear_active || !enabled || write_issue || read_issue ||
                            (!started && (fill >= start_copy));

    clock_gate u_cg_pointers (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pointer_update),
        .test_enable (scan_en),
        .gclk        (gclk_pointers)
    );

    always_ff @(posedge gclk_pointers or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            started       <= 1'b0;
        end else if (clear_active || !enabled) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            started       <= 1'b0;
        end else begin
            if (write_issue) begin
                write_pointer <= write_pointer + 9'd1;
            end

            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end

            if (fill >= start_copy) begin
                started <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    assign counter_update = write_drop || read_miss;

    clock_gate u_cg_counters (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (counter_update),
        .test_enable (scan_en),
        .gclk        (gclk_counters)
    );

    always_ff @(posedge gclk_counters or negedge rst_n) begin
        if (!rst_n) begin
            overflows  <= '0;
            underflows <= '0;
        end else begin
            if (write_drop && overflows != 8'hFF) begin
                overflows <= overflows + 8'd1;
            end

            if (read_miss && underflows != 8'hFF) begin
                underflows <= underflows + 8'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Clear pass
    // -------------------------------------------------------------------------

    assign clear_update = clear_start || clear_active;

    clock_gate u_cg_clear (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (clear_update),
        .test_enable (scan_en),
        .gclk        (gclk_clear)
    );

    always_ff @(posedge gclk_clear or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr   <= '0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_addr   <= '0;
        end else if (clear_active) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'hFF) begin
                clear_active <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // SRAM pin registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
            a_ren <= 1'b0;
            b_men <= 1'b0;
            b_wen <= 1'b0;
        end else begin
            a_men <= read_issue;
            a_ren <= read_issue;
            b_men <= write_issue || clear_active;
            b_wen <= write_issue || clear_active;
        end
    end

    clock_gate u_cg_a_pins (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_issue),
        .test_enable (scan_en),
        .gclk        (gclk_a_pins)
    );

    always_ff @(posedge gclk_a_pins or negedge rst_n) begin
        if (!rst_n) begin
            a_addr <= '0;
        end else begin
            a_addr <= read_pointer[7:0];
        end
    end

    clock_gate u_cg_b_pins (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write_issue || clear_active),
        .test_enable (scan_en),
        .gclk        (gclk_b_pins)
    );

    always_ff @(posedge gclk_b_pins or negedge rst_n) begin
        if (!rst_n) begin
            b_addr <= '0;
            b_din  <= '0;
        end else if (clear_active) begin
            b_addr <= clear_addr;
            b_din  <= '0;
        end else begin
            b_addr <= write_pointer[7:0];
            b_din  <= wr_data;
        end
    end

    // BIST pins, one cycle behind the controller
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_pin <= 1'b0;
        end else begin
            bist_en_pin <= bist_en;
        end
    end

    // The controller raises its port enables only after BIST_EN and drops
    // them before it, so every pin but BIST_EN can follow the registered
    // BIST_EN. The gate enable then has no logic on its path across the die.
    clock_gate u_cg_bist_pins (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bist_en_pin),
        .test_enable (scan_en),
        .gclk        (gclk_bist_pins)
    );

    always_ff @(posedge gclk_bist_pins or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men_pin   <= 1'b0;
            bist_a_ren_pin   <= 1'b0;
            bist_a_wen_pin   <= 1'b0;
            bist_b_men_pin   <= 1'b0;
            bist_b_ren_pin   <= 1'b0;
            bist_b_wen_pin   <= 1'b0;
            bist_addr_pin    <= '0;
            bist_pattern_pin <= 1'b0;
        end else begin
            bist_a_men_pin   <= bist_a_men;
            bist_a_ren_pin   <= bist_a_ren;
            bist_a_wen_pin   <= bist_a_wen;
            bist_b_men_pin   <= bist_b_men;
            bist_b_ren_pin   <= bist_b_ren;
            bist_b_wen_pin   <= bist_b_wen;
            bist_addr_pin    <= bist_addr;
            bist_pattern_pin <= bist_pattern;
        end
    end

    // -------------------------------------------------------------------------
    // SRAM
    // -------------------------------------------------------------------------

    sram_2p_256x16 u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (a_men),
        .a_ren       (a_ren),
        .a_wen       (1'b0),
        .a_addr      (a_addr),
        .a_din       (16'd0),
        .a_dout      (a_dout),
        .b_men       (b_men),
        .b_ren       (1'b0),
        .b_wen       (b_wen),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_dout      (b_dout),
        .bist_en     (bist_en_pin),
        .bist_a_men  (bist_a_men_pin),
        .bist_a_ren  (bist_a_ren_pin),
        .bist_a_wen  (bist_a_wen_pin),
        .bist_a_addr (bist_addr_pin),
        .bist_a_din  ({16{bist_pattern_pin}}),
        .bist_b_men  (bist_b_men_pin),
        .bist_b_ren  (bist_b_ren_pin),
        .bist_b_wen  (bist_b_wen_pin),
        .bist_b_addr (bist_addr_pin),
        .bist_b_din  ({16{bist_pattern_pin}})
    );

    // -------------------------------------------------------------------------
    // Read data rows
    // -------------------------------------------------------------------------

    assign bist_a_read = bist_en_pin && bist_a_men_pin && bist_a_ren_pin;
    assign bist_b_read = bist_en_pin && bist_b_men_pin && bist_b_ren_pin;

    // The rows take the macro outputs with no logic in between, because the
    // read access leaves little of the period.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_capture    <= 1'b0;
            b_capture    <= 1'b0;
            read_capture <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            a_capture    <= (a_men && a_ren) || bist_a_read;
            b_capture    <= bist_b_read;
            read_capture <= a_men && a_ren && !bist_en_pin;
            rd_valid     <= read_capture;
        end
    end

    clock_gate u_cg_a_row (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (a_capture),
        .test_enable (scan_en),
        .gclk        (gclk_a_row)
    );

    clock_gate u_cg_b_row (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (b_capture),
        .test_enable (scan_en),
        .gclk        (gclk_b_row)
    );

    always_ff @(posedge gclk_a_row or negedge rst_n) begin
        if (!rst_n) begin
            a_dout_q <= '0;
        end else begin
            a_dout_q <= a_dout;
        end
    end

    always_ff @(posedge gclk_b_row or negedge rst_n) begin
        if (!rst_n) begin
            b_dout_q <= '0;
        end else begin
            b_dout_q <= b_dout;
        end
    end

    assign rd_data = a_dout_q;

    // -------------------------------------------------------------------------
    // BIST compare
    // -------------------------------------------------------------------------

    // March C- uses solid backgrounds, so the controller sends one pattern
    // bit, and during a read that bit is the expected value. A read on the
    // pins in cycle k is in its row register in cycle k + 2, and a mismatch
    // leaves here as a registered pulse in cycle k + 3.
    assign compare_update = bist_en_pin || compare_a_row || compare_b_row ||
                            compare_a || compare_b || bist_mismatch;

    clock_gate u_cg_compare (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (compare_update),
        .test_enable (scan_en),
        .gclk        (gclk_compare)
    );

    always_ff @(posedge gclk_compare or negedge rst_n) begin
        if (!rst_n) begin
            compare_a_row <= 1'b0;
            compare_b_row <= 1'b0;
            compare_a     <= 1'b0;
            compare_b     <= 1'b0;
            expected_row  <= 1'b0;
            expected      <= 1'b0;
            bist_mismatch <= 1'b0;
        end else begin
            compare_a_row <= bist_a_read;
            compare_b_row <= bist_b_read;
            compare_a     <= compare_a_row;
            compare_b     <= compare_b_row;
            expected_row  <= bist_pattern_pin;
            expected      <= expected_row;
            bist_mismatch <= (compare_a && (a_dout_q != {16{expected}})) ||
                             (compare_b && (b_dout_q != {16{expected}}));
        end
    end

endmodule
