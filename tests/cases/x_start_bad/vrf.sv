// Stand-in for the block whose result-valid flag has lost its reset.

module vrf #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [95:0] trk_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic accepted;

  // TRACK SIDE
  always_ff @(posedge clk) begin
    if (!rst_n)
      trk_ready <= 1'b0;
    else
      trk_ready <= 1'b1;
  end

  assign accepted = trk_valid & trk_ready;

  // The fault: the flag is set by an accepted word and cleared by nothing, and reset does not reach it.
  always_ff @(posedge clk) begin
    res_valid <= res_valid | accepted;
    res_data <= trk_data[63:0];
  end

  // AXI SIDE
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
      s_axi_bvalid <= s_axi_awvalid & s_axi_wvalid;
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= s_axi_arvalid;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rdata = {s_axi_araddr, s_axi_awaddr};
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
