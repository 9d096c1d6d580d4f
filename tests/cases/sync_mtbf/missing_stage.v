// -----------------------------------------------------------------------------
// missing_stage.v    The request synchronizer without its second stage
// -----------------------------------------------------------------------------

module itacare (clk_core,
    clk_host,
    scan_in,
    scan_out);
 input clk_core;
 input clk_host;
 input scan_in;
 output scan_out;

 wire \u_host.u_sync_req.stage1 ;
 wire \u_host.u_sync_req.stage2 ;
 wire \u_test.u_sync_host.stage1 ;
 wire \u_test.u_sync_host.stage2 ;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net20;

 sg13g2_sdfrbpq_1 \u_host.u_sync_req.stage1$_DFF_PN0_  (.Q(\u_host.u_sync_req.stage1 ),
    .CLK(clk_core),
    .RESET_B(net20),
    .SCD(scan_in),
    .D(net10),
    .SCE(net20));
 sg13g2_dlygate4sd2_1 hold5354 (.A(\u_host.u_sync_req.stage1 ),
    .X(net11));
 sg13g2_buf_1 hold8801 (.A(net11),
    .X(net12));
 sg13g2_inv_1 _0411_ (.A(\u_host.u_sync_req.stage1 ),
    .Y(net13));
 sg13g2_sdfrbpq_1 \u_test.u_sync_host.stage1$_DFF_PP0_  (.Q(\u_test.u_sync_host.stage1 ),
    .CLK(clk_host),
    .RESET_B(net13),
    .SCD(\u_host.u_sync_req.stage2 ),
    .D(net20),
    .SCE(net20));
 sg13g2_tiehi \u_test.u_sync_host.stage1$_DFF_PP0__268  (.L_HI(net20));
 sg13g2_sdfrbpq_1 \u_test.u_sync_host.stage2$_DFF_PP0_  (.Q(\u_test.u_sync_host.stage2 ),
    .CLK(clk_host),
    .RESET_B(net13),
    .SCD(\u_test.u_sync_host.stage1 ),
    .D(\u_test.u_sync_host.stage1 ),
    .SCE(net20));
 sg13g2_buf_1 output1 (.A(\u_test.u_sync_host.stage2 ),
    .X(scan_out));
endmodule
