// Wrapper of the 32 x 46 vertex memory macro.

module vrf_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic chip_enable;

  // Macro idle during shift
  assign chip_enable = enable & ~scan_en;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
