// -----------------------------------------------------------------------------
// partition_bist.sv    Partition BIST engine with sequencer and SRAMs
// -----------------------------------------------------------------------------

module partition_bist #(
    parameter string NAME = "n0"
) (
    input  logic clk,
    input  logic rst_n,
    input  int   cycle,

    input  logic mbist_start,
    output logic mbist_done,
    output logic mbist_fail
);

    // -------------------------------------------------------------------------
    // Sequencer of an idle partition
    // -------------------------------------------------------------------------

    logic       stop_req;
    logic       stopped;
    logic       clear_req;
    logic       clear_active;
    logic       bist_busy;
    logic       sym_start;
    logic       accept;
    logic       host_slot;
    logic [7:0] clear_addr;
    logic       work_done;
    logic [7:0] work_cycles;
    logic       overrun;

    symbol_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .rx_strobe    (1'b0),
        .enable       (1'b0),
        .stop_req     (stop_req),
        .clear_req    (clear_req),
        .busy_echo    (1'b0),
        .busy_fbf     (1'b0),
        .busy_ffe     (1'b0),
        .busy_dec     (1'b0),
        .sym_start    (sym_start),
        .accept       (accept),
        .host_slot    (host_slot),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .stopped      (stopped),
        .work_done    (work_done),
        .work_cycles  (work_cycles),
        .overrun      (overrun)
    );

    // -------------------------------------------------------------------------
    // Engine
    // -------------------------------------------------------------------------

    logic        bist_en;
    logic        bist_a_men;
    logic        bist_a_ren;
    logic        bist_a_wen;
    logic [7:0]  bist_a_addr;
    logic [31:0] bist_a_din;
    logic        bist_b_men;
    logic        bist_b_ren;
    logic        bist_b_wen;
    logic [7:0]  bist_b_addr;
    logic [31:0] bist_b_din;
    logic [31:0] echo_coef_a_dout;
    logic [31:0] echo_coef_b_dout;
    logic [15:0] echo_hist_a_dout;
    logic [15:0] echo_hist_b_dout;
    logic [31:0] fbf_coef_a_dout;
    logic [31:0] fbf_coef_b_dout;

    trx_mbist u_engine (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done),
        .mbist_fail       (mbist_fail),
        .bist_busy        (bist_busy),
        .stop_req         (stop_req),
        .stopped          (stopped),
        .clear_req        (clear_req),
        .clear_active     (clear_active),
        .bist_en          (bist_en),
        .bist_a_men       (bist_a_men),
        .bist_a_ren       (bist_a_ren),
        .bist_a_wen       (bist_a_wen),
        .bist_a_addr      (bist_a_addr),
        .bist_a_din       (bist_a_din),
        .bist_b_men       (bist_b_men),
        .bist_b_ren       (bist_b_ren),
        .bist_b_wen       (bist_b_wen),
        .bist_b_addr      (bist_b_addr),
        .bist_b_din       (bist_b_din),
        .echo_coef_a_dout (echo_coef_a_dout),
        .echo_coef_b_dout (echo_coef_b_dout),
        .echo_hist_a_dout (echo_hist_a_dout),
        .echo_hist_b_dout (echo_hist_b_dout),
        .fbf_coef_a_dout  (fbf_coef_a_dout),
        .fbf_coef_b_dout  (fbf_coef_b_dout)
    );

    // -------------------------------------------------------------------------
    // SRAMs with idle functional ports
    // -------------------------------------------------------------------------

    sram_2p_256x32 u_echo_coef_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (1'b0),
        .a_ren       (1'b0),
        .a_wen       (1'b0),
        .a_addr      (8'd0),
        .a_din       (32'd0),
        .a_dout      (echo_coef_a_dout),
        .b_men       (1'b0),
        .b_ren       (1'b0),
        .b_wen       (1'b0),
        .b_addr      (8'd0),
        .b_din       (32'd0),
        .b_dout      (echo_coef_b_dout),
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

    sram_2p_256x16 u_echo_hist_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (1'b0),
        .a_ren       (1'b0),
        .a_wen       (1'b0),
        .a_addr      (8'd0),
        .a_din       (16'd0),
        .a_dout      (echo_hist_a_dout),
        .b_men       (1'b0),
        .b_ren       (1'b0),
        .b_wen       (1'b0),
        .b_addr      (8'd0),
        .b_din       (16'd0),
        .b_dout      (echo_hist_b_dout),
        .bist_en     (bist_en),
        .bist_a_men  (bist_a_men),
        .bist_a_ren  (bist_a_ren),
        .bist_a_wen  (bist_a_wen),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din[15:0]),
        .bist_b_men  (bist_b_men),
        .bist_b_ren  (bist_b_ren),
        .bist_b_wen  (bist_b_wen),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din[15:0])
    );

    sram_2p_256x32 u_fbf_coef_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (1'b0),
        .a_ren       (1'b0),
        .a_wen       (1'b0),
        .a_addr      (8'd0),
        .a_din       (32'd0),
        .a_dout      (fbf_coef_a_dout),
        .b_men       (1'b0),
        .b_ren       (1'b0),
        .b_wen       (1'b0),
        .b_addr      (8'd0),
        .b_din       (32'd0),
        .b_dout      (fbf_coef_b_dout),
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
    // Monitor
    // -------------------------------------------------------------------------

    // The engine reports one fail for all three SRAMs, so the memory and port
    // of the first mismatch are read from its compare stage.
    int         operations_a    = 0;
    int         operations_b    = 0;
    int         start_cycle     = -1;
    int         done_cycle      = -1;
    int         mismatch_cycle  = -1;
    string      mismatch_port   = "none";
    string      mismatch_memory = "none";
    int         pattern_errors  = 0;
    logic       done_last       = 1'b0;
    logic [2:0] rows_a;
    logic [2:0] rows_b;

    assign rows_a = {u_engine.fbf_coef_a_row != {32{u_engine.compare_value}},
                     u_engine.echo_hist_a_row != {16{u_engine.compare_value}},
                     u_engine.echo_coef_a_row != {32{u_engine.compare_value}}};
    assign rows_b = {u_engine.fbf_coef_b_row != {32{u_engine.compare_value}},
                     u_engine.echo_hist_b_row != {16{u_engine.compare_value}},
                     u_engine.echo_coef_b_row != {32{u_engine.compare_value}}};

    function automatic string memories(logic [2:0] rows);
        string text;

        text = "";
        if (rows[0]) text = {text, "+echo_coef"};
        if (rows[1]) text = {text, "+echo_hist"};
        if (rows[2]) text = {text, "+fbf_coef"};
        return text.substr(1, text.len() - 1);
    endfunction

    // March C- operation k of one port: {w0} up(r0,w1) up(r1,w0) down(r0,w1)
    // down(r1,w0) {r0}, 256 words each
    typedef struct {
        logic       write;
        logic       value;
        logic [7:0] address;
    } operation_t;

    function automatic operation_t march_operation(int k);
        operation_t operation;
        int         element;
        int         step;

        if (k < 256) begin
            operation.write   = 1'b1;
            operation.value   = 1'b0;
            operation.address = 8'(k);
        end else if (k < 2304) begin
            element           = 1 + (k - 256) / 512;
            step              = (k - 256) % 512;
            operation.write   = step[0];
            operation.value   = step[0] ^ ((element == 2) || (element == 4));
            operation.address = (element >= 3) ? 8'(255 - step / 2) : 8'(step / 2);
        end else begin
            operation.write   = 1'b0;
            operation.value   = 1'b0;
            operation.address = 8'(k - 2304);
        end
        return operation;
    endfunction

    task automatic check_operation(string port, int k, logic ren, logic wen, logic [7:0] address,
                                   logic [31:0] din);
        operation_t expected;
        bit         wrong;

        expected = march_operation(k);
        wrong = (k >= 2560) || (wen !== expected.write) || (ren !== ~expected.write)
              || (address !== expected.address)
              || (expected.write && (din !== {32{expected.value}}));
        if (wrong) begin
            if (pattern_errors == 0) begin
                $display("PATTERN %s port %s operation %0d: wen %b ren %b address %0d data %h, expected %s%0d at %0d",
                         NAME, port, k, wen, ren, address, din, expected.write ? "w" : "r",
                         expected.value, expected.address);
            end
            pattern_errors++;
        end
    endtask

    always @(posedge clk) begin
        done_last <= mbist_done;

        // March order and data on the BIST pins
        if (bist_a_men) begin
            check_operation("a", operations_a, bist_a_ren, bist_a_wen, bist_a_addr, bist_a_din);
        end
        if (bist_b_men) begin
            check_operation("b", operations_b, bist_b_ren, bist_b_wen, bist_b_addr, bist_b_din);
        end

        if (mbist_start && start_cycle < 0) begin
            start_cycle <= cycle;
        end
        if (mbist_done && !done_last) begin
            done_cycle <= cycle;
        end

        if (bist_a_men) begin
            operations_a <= operations_a + 1;
        end
        if (bist_b_men) begin
            operations_b <= operations_b + 1;
        end

        if (mismatch_cycle < 0 && u_engine.compare_a && (|rows_a)) begin
            mismatch_cycle  <= cycle;
            mismatch_port   <= "a";
            mismatch_memory <= memories(rows_a);
        end else if (mismatch_cycle < 0 && u_engine.compare_b && (|rows_b)) begin
            mismatch_cycle  <= cycle;
            mismatch_port   <= "b";
            mismatch_memory <= memories(rows_b);
        end
    end

    // -------------------------------------------------------------------------
    // Engine clock
    // -------------------------------------------------------------------------

    // Gated clock edges are counted on their own and judged at the falling
    // edge of clk, so that the check does not rest on how the simulator orders
    // the gated clock against the free one within a rising edge.
    int   engine_edges = 0;
    int   judged_edges = 0;
    int   busy_edges   = 0;
    int   idle_edges   = 0;
    logic running      = 1'b0;
    logic idle         = 1'b0;

    always @(posedge u_engine.engine_clk) begin
        engine_edges++;
    end

    always @(negedge clk) begin
        if (engine_edges != judged_edges && idle) begin
            idle_edges++;
        end else if (engine_edges != judged_edges && running) begin
            busy_edges++;
        end
        judged_edges = engine_edges;

        // Idle from the end of reset, and again from mbist_done
        running = mbist_start || (running && !mbist_done);
        idle    = rst_n && !running;
    end

    task automatic report();
        $display("ENGINE %s start=%0d done=%0d fail=%0d operations_a=%0d operations_b=%0d mismatch=%0d port=%s memory=%s pattern=%0d busy_clock=%0d idle_clock=%0d",
                 NAME, start_cycle, done_cycle, mbist_fail, operations_a, operations_b,
                 mismatch_cycle, mismatch_port, mismatch_memory, pattern_errors, busy_edges, idle_edges);
    endtask

endmodule
