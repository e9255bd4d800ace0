module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire inverted;
  wire joined;

  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(inverted));
  NAND2x1_ASAP7_75t_SL u_join (.A(inverted), .B(b), .Y(joined));
  BUFx2_ASAP7_75t_R u_drive (.A(joined), .Y(y));
endmodule
