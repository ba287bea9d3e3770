// Behavioural model of the 256 x 64 single-port SRAM macro.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        read_access;
  logic        write_access;

  assign read_access = ce_in & ~we_in;
  assign write_access = ce_in & we_in;

  // ACCESS
  // An enable or address that is unknown spoils the words it may have
  // written and the read data, so that a four-state run cannot hide it.
  always @(posedge clk) begin
    if (write_access === 1'b1 && !$isunknown(addr_in))
      memory[addr_in] <= wd_in;
    else if (write_access !== 1'b0 && !$isunknown(addr_in))
      memory[addr_in] <= 'x;
    else if (write_access !== 1'b0)
      memory <= '{default: 'x};

    if (read_access === 1'b1 && !$isunknown(addr_in))
      rd_out <= memory[addr_in];
    else if (read_access !== 1'b0)
      rd_out <= 'x;
  end

endmodule
