// Wrapper of the 256 x 64 table memory macro, with its clock gate held open.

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
  logic macro_clock;

  // Macro idle during shift
  assign chip_enable = enable & ~scan_en;

  // CLOCK GATE
  // The enable is tied high, so the macro's clock pulses in every cycle.
  vrf_clock_gate #(
    .DRIVE (4)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // GATE CHECK
  // The macro clock pulses exactly in the cycles with an access: the enable is sampled at each rising
  // clock edge, a rising edge of the macro clock is noted, and the two are compared at the falling edge.
`ifndef SYNTHESIS
  bit access_known;
  bit access_sampled;
  bit pulse_seen;

  always @(posedge clk) begin
    access_known = !$isunknown(chip_enable);
    access_sampled = chip_enable === 1'b1;
  end

  always @(posedge macro_clock) begin
    pulse_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (access_known) begin
      assert (pulse_seen == access_sampled)
        else $error("%m: the macro clock %s", pulse_seen ? "pulsed without an access" : "did not pulse at an access");
    end
    pulse_seen = 1'b0;
  end
`endif

endmodule
