module vrf (clk, scan_en, scan_in, data_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output scan_out;

  wire gated_clk;
  wire enable;
  wire enable_n;
  wire first_n;
  wire second_n;

  SDFHx1_ASAP7_75t_R u_enable (.CLK(clk), .D(data_in), .SI(scan_in), .SE(scan_en), .QN(enable_n));
  INVx1_ASAP7_75t_R u_enable_inverter (.A(enable_n), .Y(enable));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_first (.CLK(gated_clk), .D(enable_n), .SI(enable_n), .SE(scan_en), .QN(first_n));
  SDFHx1_ASAP7_75t_R u_second (.CLK(gated_clk), .D(first_n), .SI(first_n), .SE(scan_en), .QN(second_n));
  BUFx2_ASAP7_75t_R u_scan_out (.A(second_n), .Y(scan_out));
endmodule
