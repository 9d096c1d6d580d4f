// -----------------------------------------------------------------------------
// buffer_bist.sv    Idle jitter buffer on the BIST controller
// -----------------------------------------------------------------------------

module buffer_bist #(
    parameter string NAME = "jb0"
) (
    input  logic       clk,
    input  logic       rst_n,
    input  int         cycle,

    input  logic       hold,
    input  logic       clear_req,
    output logic       clear_active,

    input  logic       bist_en,
    input  logic       bist_a_men,
    input  logic       bist_a_ren,
    input  logic       bist_a_wen,
    input  logic       bist_b_men,
    input  logic       bist_b_ren,
    input  logic       bist_b_wen,
    input  logic [7:0] bist_addr,
    input  logic       bist_pattern,
    output logic       bist_mismatch
);

    logic        rd_valid;
    logic [15:0] rd_data;
    logic [8:0]  fill;
    logic [7:0]  overflows;
    logic [7:0]  underflows;

    jitter_buffer u_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .enable        (1'b0),
        .hold          (hold),
        .clear_req     (clear_req),
        .start_level   (9'd0),
        .clear_active  (clear_active),
        .wr_req        (1'b0),
        .wr_data       (16'd0),
        .rd_req        (1'b0),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .fill          (fill),
        .overflows     (overflows),
        .underflows    (underflows),
        .bist_en       (bist_en),
        .bist_a_men    (bist_a_men),
        .bist_a_ren    (bist_a_ren),
        .bist_a_wen    (bist_a_wen),
        .bist_b_men    (bist_b_men),
        .bist_b_ren    (bist_b_ren),
        .bist_b_wen    (bist_b_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_mismatch (bist_mismatch)
    );

    // -------------------------------------------------------------------------
    // Monitor
    // -------------------------------------------------------------------------

    int    operations_a   = 0;
    int    operations_b   = 0;
    int    mismatch_cycle = -1;
    string mismatch_port  = "none";
    int    pulses         = 0;

    always @(posedge clk) begin
        if (u_buffer.bist_a_men_pin) begin
            operations_a <= operations_a + 1;
        end
        if (u_buffer.bist_b_men_pin) begin
            operations_b <= operations_b + 1;
        end

        if (bist_mismatch) begin
            pulses <= pulses + 1;
        end

        if (mismatch_cycle < 0 && u_buffer.compare_a && u_buffer.a_dout_q != {16{u_buffer.expected}}) begin
            mismatch_cycle <= cycle;
            mismatch_port  <= "a";
        end else if (mismatch_cycle < 0 && u_buffer.compare_b && u_buffer.b_dout_q != {16{u_buffer.expected}}) begin
            mismatch_cycle <= cycle;
            mismatch_port  <= "b";
        end
    end

    task automatic report();
        $display("BUFFER %s operations_a=%0d operations_b=%0d mismatch=%0d port=%s pulses=%0d",
                 NAME, operations_a, operations_b, mismatch_cycle, mismatch_port, pulses);
    endtask

endmodule
