// ==============================================================================
// trig_clock_gate_inv.sv    Inverted clock gate with scan enable
// ==============================================================================

module trig_clock_gate_inv (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic clk_n;

  // The gate's latch is open while clk is high, so the enable must be
  // settled by the falling edge of clk, when the gated clock rises.
  sky130_fd_sc_hd__clkinv_2 u_inv (
    .A (clk),
    .Y (clk_n)
  );

  sky130_fd_sc_hd__sdlclkp_2 u_icg (
    .CLK  (clk_n),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
