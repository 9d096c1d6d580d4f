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
    input  logic [7:0]  bist_a_addr,
    input  logic [15:0] bist_a_din,
    input  logic        bist_b_men,
    input  logic        bist_b_ren,
    input  logic        bist_b_wen,
    input  logic [7:0]  bist_b_addr,
    input  logic [15:0] bist_b_din,
    output logic [15:0] a_dout_q,
    output logic [15:0] b_dout_q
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
    logic        a_capture;
    logic        b_capture;
    logic        read_capture;
    logic        gclk_a_pins;
    logic        gclk_b_pins;
    logic        gclk_a_row;
    logic        gclk_b_row;

    // -------------------------------------------------------------------------
    // Enable
    // -------------------------------------------------------------------------

    // The enable is registered here because it comes across the die from the
    // register file.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= enable;
        end
    end

    // -------------------------------------------------------------------------
    // Issued pointers
    // -------------------------------------------------------------------------

    // Full and empty come from the pointers of issued accesses, so a read and
    // a write never reach one address in the same cycle.
    assign fill  = write_pointer - read_pointer;
    assign full  = fill[8];
    assign empty = (fill == 9'd0);
    assign open  = enabled && !hold && !clear_active;

    // accesses issued and dropped
    assign write_issue = open && wr_req && !full;
    assign write_drop  = open && wr_req && full;

    // Reading starts once the fill reaches the start level and then goes on,
    // so every read of an empty buffer counts.
    assign reading     = started || (fill >= start_level);
    assign read_issue  = open && rd_req && reading && !empty;
    assign read_miss   = open && rd_req && reading && empty;

    always_ff @(posedge clk or negedge rst_n) begin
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

            if (fill >= start_level) begin
                started <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr   <= '0;
        end else if (clear_req) begin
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

    // -------------------------------------------------------------------------
    // SRAM
    // -------------------------------------------------------------------------

    sram_2p_256x16 u_ram (
        .clk         (clk),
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
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_ren  (bist_a_ren),
        .bist_a_wen  (bist_a_wen),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_wen  (bist_b_wen),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din)
    );

    // -------------------------------------------------------------------------
    // Read data rows
    // -------------------------------------------------------------------------

    // The rows take the macro outputs with no logic in between, because the
    // read access leaves little of the period.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_capture    <= 1'b0;
            b_capture    <= 1'b0;
            read_capture <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            a_capture    <= (a_men && a_ren) || (bist_en && bist_a_men && bist_a_ren);
            b_capture    <= bist_en && bist_b_men && bist_b_ren;
            read_capture <= a_men && a_ren && !bist_en;
            rd_valid     <= read_capture;
        end
    end

    clock_gate u_cg_a_row (
        .clk         (clk),
        .enable      (a_capture),
        .test_enable (scan_en),
        .gclk        (gclk_a_row)
    );

    clock_gate u_cg_b_row (
        .clk         (clk),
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

endmodule
