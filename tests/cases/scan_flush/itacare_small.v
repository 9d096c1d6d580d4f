// -----------------------------------------------------------------------------
// itacare_small.v    Stitched top netlist with a partition black box
// -----------------------------------------------------------------------------

module itacare (clk_core, clk_host, clk_scan, rst_core_n, rst_host_n, test_mode, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_host;
 input clk_scan;
 input rst_core_n;
 input rst_host_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk;
 wire clk_host_int;
 wire a0;
 wire b0;
 wire b1;
 wire partition_out_1;
 wire [1:0] partition_scan_in;

 sg13g2_mux2_2 core_clock_mux (.A0(clk_core),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk));
 sg13g2_mux2_2 host_clock_mux (.A0(clk_host),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk_host_int));

 sg13g2_sdfrbpq_1 \a_reg[0]  (.Q(a0),
    .CLK(clk),
    .RESET_B(rst_core_n),
    .SCD(scan_in[0]),
    .D(a0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \a_reg[1]  (.Q(scan_out[0]),
    .CLK(clk),
    .RESET_B(rst_core_n),
    .SCD(a0),
    .D(a0),
    .SCE(scan_en));

 sg13g2_sdfrbpq_1 \b_reg[0]  (.Q(b0),
    .CLK(clk_host_int),
    .RESET_B(rst_host_n),
    .SCD(scan_in[1]),
    .D(b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b_reg[1]  (.Q(b1),
    .CLK(clk_host_int),
    .RESET_B(rst_host_n),
    .SCD(b0),
    .D(b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \b_reg[2]  (.Q(scan_out[1]),
    .CLK(clk_host_int),
    .RESET_B(rst_host_n),
    .SCD(b1),
    .D(b1),
    .SCE(scan_en));

 sg13g2_buf_1 input1 (.A(scan_in[2]),
    .X(partition_scan_in[0]));
 sg13g2_buf_1 input2 (.A(scan_in[3]),
    .X(partition_scan_in[1]));
 trx u_trx_n0 (.clk_core(clk),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(partition_scan_in),
    .scan_out({partition_out_1, scan_out[2]}));
 sg13g2_buf_2 output1 (.A(partition_out_1),
    .X(scan_out[3]));
endmodule
