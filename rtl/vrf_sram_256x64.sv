// Wrapper of the 256 x 64 table memory macro.

module vrf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;

  // Macro idle during shift
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
