// -----------------------------------------------------------------------------
// tx_path.sv    Transmit nibble to AFE sample
// -----------------------------------------------------------------------------

module tx_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_start,
    input  logic        accept,
    input  logic        cfg_customer,

    input  logic [3:0]  tx_bits,
    output logic        tx_bits_req,

    output logic [5:0]  tx_level,
    output logic        tx_level_valid,
    input  logic [15:0] tx_v,
    input  logic        tx_v_valid,

    input  logic        afe_tx_req,
    output logic [11:0] afe_tx_data,

    output logic        underrun
);

    // -------------------------------------------------------------------------
    // Nibble request and capture
    // -------------------------------------------------------------------------

    logic [6:1] step;
    logic [3:0] nibble;
    logic       step_clk;

    assign tx_bits_req = sym_start;

    clock_gate u_step_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sym_start | (|step)),
        .test_enable (scan_en),
        .gclk        (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 6'd0;
        end else begin
            step <= {step[5:1], sym_start};
        end
    end

    // The top presents the nibble from cycle 3, and it is taken in cycle 4
    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble <= 4'd0;
        end else if (step[4]) begin
            nibble <= tx_bits;
        end
    end

    // -------------------------------------------------------------------------
    // Scrambler, encoder and mapper
    // -------------------------------------------------------------------------

    tx_encoder u_encoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .cfg_customer (cfg_customer),
        .nibble_valid (step[5]),
        .nibble       (nibble),
        .level        (tx_level)
    );

    assign tx_level_valid = step[6];

    // -------------------------------------------------------------------------
    // Symbol queue and shaping filter
    // -------------------------------------------------------------------------

    logic        symbol_ready;
    logic        symbol_take;
    logic [15:0] symbol_value;

    tx_symbol_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .flush     (~accept),
        .push      (tx_v_valid),
        .push_data (tx_v),
        .pop       (symbol_take),
        .ready     (symbol_ready),
        .head      (symbol_value)
    );

    tx_shaping_filter u_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .run          (accept),
        .afe_tx_req   (afe_tx_req),
        .afe_tx_data  (afe_tx_data),
        .symbol_ready (symbol_ready),
        .symbol_value (symbol_value),
        .symbol_take  (symbol_take),
        .underrun     (underrun)
    );

endmodule
