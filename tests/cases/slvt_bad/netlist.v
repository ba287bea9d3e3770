module vrf (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;

  wire ab;
  wire abc;
  wire inverted;
  wire buffered;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(ab));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_R u_inverter (.A(abc), .Y(inverted));
  BUFx2_ASAP7_75t_L u_buffer (.A(inverted), .Y(buffered));
  BUFx2_ASAP7_75t_R u_output_y (.A(buffered), .Y(y));
  BUFx2_ASAP7_75t_R u_output_z (.A(ab), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
endmodule
