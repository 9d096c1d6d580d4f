// -----------------------------------------------------------------------------
// pipelined_multiplier.sv    Signed multiplier over two register stages
// -----------------------------------------------------------------------------

module pipelined_multiplier #(
    parameter int WIDTH_A = 16,
    parameter int WIDTH_B = 16
) (
    input  logic                              clk,
    input  logic                              enable,
    input  logic signed [WIDTH_A-1:0]         a,
    input  logic signed [WIDTH_B-1:0]         b,
    output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

    localparam int LOW_WIDTH  = WIDTH_B / 2;
    localparam int HIGH_WIDTH = WIDTH_B - LOW_WIDTH;

    // Stage 1: partial products of the low and high halves of b
    logic signed [WIDTH_A+LOW_WIDTH:0]     low_product;
    logic signed [WIDTH_A+HIGH_WIDTH-1:0]  high_product;
    logic signed [LOW_WIDTH:0]             b_low;
    logic signed [HIGH_WIDTH-1:0]          b_high;

    assign b_low  = {1'b0, b[LOW_WIDTH-1:0]};
    assign b_high = b[WIDTH_B-1:LOW_WIDTH];

    always_ff @(posedge clk) begin
        if (enable) begin
            low_product  <= a * b_low;
            high_product <= a * b_high;
        end
    end

    // Stage 2: recombination
    logic signed [WIDTH_A+WIDTH_B-1:0] high_shifted;

    assign high_shifted = (WIDTH_A+WIDTH_B)'(high_product) <<< LOW_WIDTH;

    always_ff @(posedge clk) begin
        if (enable) begin
            product <= high_shifted + (WIDTH_A+WIDTH_B)'(low_product);
        end
    end

endmodule
