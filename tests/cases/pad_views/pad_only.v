module pad_ring (data, pad);
  input data;
  output pad;

  sg13g2_IOPadOut16mA u_pad (.c2p(data), .pad(pad));
endmodule
