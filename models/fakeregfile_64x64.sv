// Behavioural model of the 64 x 64 two-port register file macro.

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // WRITE PORT
  // An enable or address that is unknown spoils the words it may have
  // written, so that a four-state run cannot hide it.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in))
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0 && !$isunknown(waddr_in))
      memory[waddr_in] <= 'x;
    else if (wen_in !== 1'b0)
      memory <= '{default: 'x};
  end

  // READ PORT
  // The read samples the array before the write of the same edge lands, so a
  // read of the word being written returns the old word, as the macro does.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

endmodule
