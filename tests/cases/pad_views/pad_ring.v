module pad_ring (data, pad);
  input data;
  output pad;

  sg13g2_Corner u_corner ();
  sg13g2_Filler200 u_filler_200 ();
  sg13g2_Filler10000 u_filler_10000 ();
  sg13g2_IOPadOut16mA u_pad (.c2p(data), .pad(pad));
endmodule
