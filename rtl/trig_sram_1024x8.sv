// ==============================================================================
// trig_sram_1024x8.sv    Combiner SRAM, 1024 x 8, two gated ports
// ==============================================================================

module trig_sram_1024x8 (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       port0_clock_enable,
  input  logic       port0_enable,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,
  input  logic       port1_clock_enable,
  input  logic       port1_enable,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

  logic port0_clk;
  logic port1_clk;

  // ----------------------------------------------------------------------------
  // Port clocks
  // ----------------------------------------------------------------------------

  // Each port registers its inputs at the falling edge of clk in the cycle
  // of the access and reads from the next rising edge. Its gate then stays
  // shut for a cycle, so the read data hold until the rising edge after that.
  trig_clock_gate_inv u_port0_gate (
    .clk         (clk),
    .enable      (port0_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (port0_clk)
  );

  trig_clock_gate_inv u_port1_gate (
    .clk         (clk),
    .enable      (port1_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (port1_clk)
  );

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
