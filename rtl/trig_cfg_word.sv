// ==============================================================================
// trig_cfg_word.sv    Configuration word behind its own clock gate
// ==============================================================================

module trig_cfg_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  trig_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // no reset: configuration survives both resets
  always_ff @(posedge gated_clk) begin
    q <= wdata;
  end

endmodule
