// -----------------------------------------------------------------------------
// east.v    Inverted ready patch of the east region
// -----------------------------------------------------------------------------

module eco_east (ready, ready_n);
  input ready;
  output ready_n;

  sg13g2_inv_4 _0_ (
    .A(ready),
    .Y(ready_n)
  );
endmodule
