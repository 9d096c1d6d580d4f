// -----------------------------------------------------------------------------
// west.v    Sticky flag patch of the west region, spare kinds only
// -----------------------------------------------------------------------------

module eco_west (disabled, flag, in_sync, in_sync_d, read_n, flag_d, status_d);
  input disabled;
  input flag;
  input in_sync;
  input in_sync_d;
  input read_n;
  output flag_d;
  output status_d;

  wire _0_;
  wire _1_;
  wire _2_;

  sg13g2_inv_4 _3_ (
    .A(in_sync_d),
    .Y(_0_)
  );
  sg13g2_nand2_2 _4_ (
    .A(in_sync),
    .B(_0_),
    .Y(_1_)
  );
  sg13g2_inv_4 _5_ (
    .A(flag),
    .Y(_2_)
  );
  sg13g2_o21ai_1 _6_ (
    .A1(_2_),
    .A2(_1_),
    .B1(disabled),
    .Y(flag_d)
  );
  sg13g2_o21ai_1 _7_ (
    .A1(_2_),
    .A2(read_n),
    .B1(disabled),
    .Y(status_d)
  );
endmodule
