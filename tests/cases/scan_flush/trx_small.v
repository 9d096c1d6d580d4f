// -----------------------------------------------------------------------------
// trx_small.v    Stitched netlist of three short chains
// -----------------------------------------------------------------------------

module trx (clk_core, rst_core_n, test_mode, scan_en, data, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input test_mode;
 input scan_en;
 input data;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire scan_in_0_buffered;
 wire a0;
 wire a1;
 wire gclk;
 wire b0;
 wire b1;
 wire b1_locked;
 wire b2;
 wire b3;
 wire c0;
 wire c0_inverted;
 wire c0_restored;
 wire c1;
 wire tie;

 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(scan_in_0_buffered));
 sg13g2_sdfrbpq_1 \a_reg[0]  (.Q(a0),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(scan_in_0_buffered),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \a_reg[1]  (.Q(a1),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(a0),
    .D(a0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \a_reg[2]  (.Q(scan_out[0]),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(a1),
    .D(a1),
    .SCE(scan_en));

 sg13g2_slgcp_1 clock_gate (.GCLK(gclk),
    .GATE(tie),
    .CLK(clk_core),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b_reg[0]  (.Q(b0),
    .CLK(gclk),
    .RESET_B(rst_core_n),
    .SCD(scan_in[1]),
    .D(data),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b_reg[1]  (.Q(b1),
    .CLK(gclk),
    .RESET_B(rst_core_n),
    .SCD(b0),
    .D(b0),
    .SCE(scan_en));
 sg13g2_dllrq_1 lockup (.Q(b1_locked),
    .D(b1),
    .GATE_N(clk_core),
    .RESET_B(rst_core_n));
 sg13g2_sdfrbpq_1 \b_reg[2]  (.Q(b2),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(b1_locked),
    .D(b1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b_reg[3]  (.Q(b3),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(b2),
    .D(b2),
    .SCE(scan_en));
 sg13g2_buf_2 output1 (.A(b3),
    .X(scan_out[1]));

 sg13g2_sdfrbpq_1 \c_reg[0]  (.Q(c0),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(scan_in[2]),
    .D(data),
    .SCE(scan_en));
 sg13g2_inv_1 scan_inverter_1 (.A(c0),
    .Y(c0_inverted));
 sg13g2_inv_1 scan_inverter_2 (.A(c0_inverted),
    .Y(c0_restored));
 sg13g2_sdfrbpq_1 \c_reg[1]  (.Q(c1),
    .CLK(clk_core),
    .RESET_B(rst_core_n),
    .SCD(c0_restored),
    .D(c0),
    .SCE(scan_en));
 sg13g2_tielo tie (.L_LO(tie));
 assign scan_out[2] = c1;
endmodule
