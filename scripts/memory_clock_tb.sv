// Runs the testbench and writes a line for every clk cycle with the enable and the pulses of each memory clock pin.

`timescale 1ns/1ps

module memory_clock_tb;

  localparam int PINS = 14;

  vrf_tb u_bench ();

  // MACRO PINS
  // Each pin is read at the macro, behind its wrapper's clock gate. The trace names the macro of each pin,
  // and its Liberty gives the energy of a pulse.
  string instances [PINS] = '{
    "u_phi_table", "u_weight_table", "u_gain_table", "u_event_buffer_0", "u_event_buffer_1", "u_vertex_memory",
    "u_accum.u_bank_0", "u_accum.u_bank_0", "u_accum.u_bank_1", "u_accum.u_bank_1",
    "u_accum.u_bank_2", "u_accum.u_bank_2", "u_accum.u_bank_3", "u_accum.u_bank_3"};
  string macros [PINS] = '{
    "fakeram_256x64", "fakeram_256x64", "fakeram_256x64", "fakeram_256x128", "fakeram_256x128", "fakeram_32x46",
    "fakeregfile_64x64", "fakeregfile_64x64", "fakeregfile_64x64", "fakeregfile_64x64",
    "fakeregfile_64x64", "fakeregfile_64x64", "fakeregfile_64x64", "fakeregfile_64x64"};
  string clock_pins [PINS] = '{
    "clk", "clk", "clk", "clk", "clk", "clk", "rclk", "wclk", "rclk", "wclk", "rclk", "wclk", "rclk", "wclk"};
  string enable_pins [PINS] = '{
    "ce_in", "ce_in", "ce_in", "ce_in", "ce_in", "ce_in",
    "ren_in", "wen_in", "ren_in", "wen_in", "ren_in", "wen_in", "ren_in", "wen_in"};

  wire [PINS-1:0] pin_clock = {
    u_bench.dut.u_accum.u_bank_3.u_macro.wclk,
    u_bench.dut.u_accum.u_bank_3.u_macro.rclk,
    u_bench.dut.u_accum.u_bank_2.u_macro.wclk,
    u_bench.dut.u_accum.u_bank_2.u_macro.rclk,
    u_bench.dut.u_accum.u_bank_1.u_macro.wclk,
    u_bench.dut.u_accum.u_bank_1.u_macro.rclk,
    u_bench.dut.u_accum.u_bank_0.u_macro.wclk,
    u_bench.dut.u_accum.u_bank_0.u_macro.rclk,
    u_bench.dut.u_vertex_memory.u_macro.clk,
    u_bench.dut.u_event_buffer_1.u_macro.clk,
    u_bench.dut.u_event_buffer_0.u_macro.clk,
    u_bench.dut.u_gain_table.u_macro.clk,
    u_bench.dut.u_weight_table.u_macro.clk,
    u_bench.dut.u_phi_table.u_macro.clk};

  wire [PINS-1:0] pin_enable = {
    u_bench.dut.u_accum.u_bank_3.u_macro.wen_in,
    u_bench.dut.u_accum.u_bank_3.u_macro.ren_in,
    u_bench.dut.u_accum.u_bank_2.u_macro.wen_in,
    u_bench.dut.u_accum.u_bank_2.u_macro.ren_in,
    u_bench.dut.u_accum.u_bank_1.u_macro.wen_in,
    u_bench.dut.u_accum.u_bank_1.u_macro.ren_in,
    u_bench.dut.u_accum.u_bank_0.u_macro.wen_in,
    u_bench.dut.u_accum.u_bank_0.u_macro.ren_in,
    u_bench.dut.u_vertex_memory.u_macro.ce_in,
    u_bench.dut.u_event_buffer_1.u_macro.ce_in,
    u_bench.dut.u_event_buffer_0.u_macro.ce_in,
    u_bench.dut.u_gain_table.u_macro.ce_in,
    u_bench.dut.u_weight_table.u_macro.ce_in,
    u_bench.dut.u_phi_table.u_macro.ce_in};

  // PULSES
  int pulses [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin])
      pulses[pin]++;
  end

  // TRACE
  // The enables are sampled at the rising clk edge, and the cycle's line is written at the falling edge,
  // after the pulses that the rising edge let through. A pulse in the low phase is counted in the next cycle.
  int             trace;
  string          trace_name;
  longint         cycles = 0;
  realtime        edge_time;
  logic [PINS-1:0] enables;
  bit             sampled = 1'b0;
  string          enable_text;
  string          pulse_text;

  initial begin
    if (!$value$plusargs("memory_clock_trace=%s", trace_name))
      $fatal(1, "memory_clock_tb: +memory_clock_trace=FILE is not given");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "memory_clock_tb: %s can't be written", trace_name);
    for (int pin = 0; pin < PINS; pin++) begin
      pulses[pin] = 0;
      $fdisplay(trace, "PIN %0d %s %s %s %s", pin, instances[pin], macros[pin], clock_pins[pin], enable_pins[pin]);
    end
  end

  always @(posedge u_bench.clk) begin
    edge_time = $realtime;
    enables = pin_enable;
    sampled = 1'b1;
  end

  always @(negedge u_bench.clk) begin
    if (sampled) begin
      enable_text = "";
      pulse_text = "";
      for (int pin = 0; pin < PINS; pin++) begin
        enable_text = {enable_text, $isunknown(enables[pin]) ? "x" : enables[pin] ? "1" : "0"};
        pulse_text = {pulse_text, $sformatf("%0d", pulses[pin] > 9 ? 9 : pulses[pin])};
        pulses[pin] = 0;
      end
      $fdisplay(trace, "%0.3f %s %s", edge_time, enable_text, pulse_text);
      cycles++;
      sampled = 1'b0;
    end
  end

  final begin
    $fdisplay(trace, "END %0d", cycles);
    $fclose(trace);
  end

endmodule
