// ==============================================================================
// trig_port_clock.sv    SRAM port clock from a falling-edge flop
// ==============================================================================

module trig_port_clock (
  input  logic clk,
  input  logic request,
  input  logic test_enable,
  output logic port_clk
);

  logic clk_n;
  logic next;
  logic pulse;

  // A request in cycle k gives a port clock that rises at the falling edge in
  // cycle k and falls at the falling edge in cycle k+1, so the high phase is a
  // whole core period whatever the duty cycle of core_clk. Requests never come
  // in two cycles in a row outside reset, where the clock is held high.
  sky130_fd_sc_hd__clkinv_2 u_inv (
    .A (clk),
    .Y (clk_n)
  );

  assign next = request & ~test_enable;

  sky130_fd_sc_hd__dfxtp_2 u_flop (
    .CLK (clk_n),
    .D   (next),
    .Q   (pulse)
  );

  sky130_fd_sc_hd__clkbuf_4 u_buf (
    .A (pulse),
    .X (port_clk)
  );

endmodule
