// -----------------------------------------------------------------------------
// tx_encoder.sv    Scrambler, trellis encoder and PAM32 mapper
// -----------------------------------------------------------------------------

module tx_encoder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       cfg_customer,
    input  logic       nibble_valid,
    input  logic [3:0] nibble,

    output logic [5:0] level
);

    logic        gclk;
    logic [22:0] scrambler;
    logic [22:0] scrambler_next;
    logic [3:0]  scrambled;
    logic [3:0]  trellis;
    logic [3:0]  trellis_next;
    logic [4:0]  index;

    clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (nibble_valid),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // -------------------------------------------------------------------------
    // Scrambler
    // -------------------------------------------------------------------------

    // Four serial steps, b3 first. The network side scrambles upstream
    // (taps 5 and 23) and the customer side downstream (taps 18 and 23).
    always_comb begin
        scrambler_next = scrambler;
        for (int k = 3; k >= 0; k--) begin
            scrambled[k]   = nibble[k] ^ scrambler_next[22]
                           ^ (cfg_customer ? scrambler_next[17] : scrambler_next[4]);
            scrambler_next = {scrambler_next[21:0], scrambled[k]};
        end
    end

    // -------------------------------------------------------------------------
    // Trellis encoder and mapper
    // -------------------------------------------------------------------------

    assign trellis_next = {trellis[0], trellis[3], trellis[2] ^ scrambled[0], trellis[1] ^ trellis[0]};

    assign index = {scrambled[3:1], scrambled[0], trellis[0]};

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            scrambler <= 23'd0;
            trellis   <= 4'd0;
            level     <= 6'd0;
        end else begin
            scrambler <= scrambler_next;
            trellis   <= trellis_next;
            level     <= {~index[4], index[3:0], 1'b1};
        end
    end

endmodule
