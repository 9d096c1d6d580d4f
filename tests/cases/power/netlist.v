// -----------------------------------------------------------------------------
// netlist.v    Two units, one clock gate and a shared adder cone
// -----------------------------------------------------------------------------

module small (clk, a, y);
 input clk;
 input a;
 output y;

 wire _01_;
 wire _02_;
 wire _03_;
 wire gated_clock;
 wire \u_alpha.q ;
 wire \u_beta.q ;

 sg13g2_slgcp_1 \u_alpha.u_gate.u_cell  (.GATE(a), .SCE(_03_), .CLK(clk), .GCLK(gated_clock));
 sg13g2_dfrbpq_1 \u_alpha.q$_DFF_  (.CLK(gated_clock), .RESET_B(a), .D(_01_), .Q(\u_alpha.q ));
 sg13g2_dfrbpq_1 \u_beta.q$_DFF_  (.CLK(clk), .RESET_B(a), .D(_02_), .Q(\u_beta.q ));
 sg13g2_xor2_1 _10_ (.A(a), .B(\u_beta.q ), .X(_01_));
 sg13g2_inv_1 _11_ (.A(\u_alpha.q ), .Y(_02_));
 sg13g2_buf_1 _12_ (.A(\u_beta.q ), .X(y));
 sg13g2_tielo _13_ (.L_LO(_03_));
 sg13g2_decap_4 DECAP_1 ();
endmodule
