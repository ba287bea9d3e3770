// Starts the block from unknown state, resets it for the shortest allowed time and watches its control outputs.

`timescale 1ns/1ps

module x_start_tb;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int ACLK_RESET_CYCLES = 8;
  localparam int WATCHED_CYCLES = 400;
  localparam int OUTPUTS = 8;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        trk_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  string       names [OUTPUTS] = '{"trk_ready", "res_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                   "s_axi_arready", "s_axi_rvalid", "scan_out"};
  int          unknown_cycles [OUTPUTS];
  int          first_unknown [OUTPUTS];
  logic        unknown [OUTPUTS];
  int          failures;

  // CLOCKS
  // aclk rises with every second rising edge of clk, the first one included.
  always #0.5 clk = ~clk;

  initial begin
    forever begin
      #0.5 aclk = 1'b1;
      #1.0 aclk = 1'b0;
      #0.5;
    end
  end

`ifdef NETLIST
  vrf dut (
`else
  vrf #(.LANES(`LANES)) dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .trk_valid     (1'b0),
    .trk_ready     (trk_ready),
    .trk_data      (96'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown_cycles[output_index] = 0;
      first_unknown[output_index] = -1;
    end

    // RESETS
    // Both are asserted from the start and released together with both clocks low, after 16 clk and
    // 8 aclk rising edges.
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (aclk !== 1'b0)
      $error("aclk is not low at the reset release");
    if (CLK_RESET_CYCLES != 2 * ACLK_RESET_CYCLES)
      $error("the two resets are released together, so rst_n lasts two aclk cycles for each one of aresetn");
    rst_n = 1'b1;
    aresetn = 1'b1;

    // WATCH
    // Each output is read just before every rising edge of clk, the first one right after the release.
    #0.4;
    for (int cycle = 0; cycle < WATCHED_CYCLES; cycle++) begin
      unknown = '{$isunknown(trk_ready), $isunknown(res_valid), $isunknown(s_axi_awready), $isunknown(s_axi_wready),
                  $isunknown(s_axi_bvalid), $isunknown(s_axi_arready), $isunknown(s_axi_rvalid), $isunknown(scan_out)};
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (unknown[output_index]) begin
          unknown_cycles[output_index]++;
          if (first_unknown[output_index] < 0)
            first_unknown[output_index] = cycle;
        end
      end
      @(posedge clk);
      #0.9;
    end

    // RESULTS
    failures = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
`ifdef NETLIST
      // In a netlist scan_out is the last flop of each chain, which has no reset.
      if (names[output_index] == "scan_out") begin
        $display("scan_out not judged in a netlist: unknown in %0d of %0d cycles", unknown_cycles[output_index],
                 WATCHED_CYCLES);
        continue;
      end
`endif
      if (unknown_cycles[output_index] == 0) begin
        $display("%s known in all %0d cycles", names[output_index], WATCHED_CYCLES);
      end
      else begin
        $display("FAIL: %s unknown in %0d of %0d cycles, first in cycle %0d after the resets",
                 names[output_index], unknown_cycles[output_index], WATCHED_CYCLES, first_unknown[output_index]);
        failures++;
      end
    end
    $display("X START DONE, %0d outputs unknown", failures);
    $finish;
  end

endmodule
