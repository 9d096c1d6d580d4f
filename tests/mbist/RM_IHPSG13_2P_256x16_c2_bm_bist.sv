// -----------------------------------------------------------------------------
// RM_IHPSG13_2P_256x16_c2_bm_bist.sv    Fault-capable stand-in for the kit's 256x16 SRAM
// -----------------------------------------------------------------------------

module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM,

    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [15:0] B_DIN,
    input  logic        B_DLY,
    output logic [15:0] B_DOUT,
    input  logic [15:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [15:0] B_BIST_DIN,
    input  logic [15:0] B_BIST_BM
);

    // BIST pin selection as in the macro
    sram_fault_core #(
        .WIDTH (16)
    ) u_core (
        .clk    (A_CLK),
        .a_men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
        .a_wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
        .a_ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
        .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .a_din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
        .a_bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
        .a_dout (A_DOUT),
        .b_men  (B_BIST_EN ? B_BIST_MEN  : B_MEN),
        .b_wen  (B_BIST_EN ? B_BIST_WEN  : B_WEN),
        .b_ren  (B_BIST_EN ? B_BIST_REN  : B_REN),
        .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
        .b_din  (B_BIST_EN ? B_BIST_DIN  : B_DIN),
        .b_bm   (B_BIST_EN ? B_BIST_BM   : B_BM),
        .b_dout (B_DOUT)
    );

endmodule
