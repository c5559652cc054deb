// ==============================================================================
// trig_sram_1024x8.sv    Combiner SRAM, 1024 x 8, two ports
// ==============================================================================

module trig_sram_1024x8 (
  input  logic       clk,
  input  logic       port0_enable,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,
  input  logic       port1_enable,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

  // The macro registers every input at the rising edge and drives read data
  // after the falling edge, until just past the next rising edge. Both ports
  // therefore share the clock of the registers that read them.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (1'b1),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (port0_rdata),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule
