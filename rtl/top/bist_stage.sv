// -----------------------------------------------------------------------------
// bist_stage.sv    BIST handshake registers for the northeast partitions
// -----------------------------------------------------------------------------

module bist_stage (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] start_in,
    output logic [1:0] start_out,
    input  logic [1:0] done_in,
    input  logic [1:0] fail_in,
    output logic [1:0] done_out,
    output logic [1:0] fail_out
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_out <= '0;
            done_out  <= '0;
            fail_out  <= '0;
        end else begin
            start_out <= start_in;
            done_out  <= done_in;
            fail_out  <= fail_in;
        end
    end

endmodule
