// ==============================================================================
// trig_sram_1024x8.sv    Combiner SRAM, 1024 x 8, two clocked ports
// ==============================================================================

module trig_sram_1024x8 (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       port0_request,
  input  logic       port0_enable,
  input  logic       port0_write,
  input  logic [9:0] port0_addr,
  input  logic [7:0] port0_wdata,
  output logic [7:0] port0_rdata,
  input  logic       port1_request,
  input  logic       port1_enable,
  input  logic [9:0] port1_addr,
  output logic [7:0] port1_rdata
);

  logic       port0_clk;
  logic       port1_clk;
  logic [7:0] macro_dout0;
  logic [7:0] macro_dout1;

  // ----------------------------------------------------------------------------
  // Port clocks
  // ----------------------------------------------------------------------------

  trig_port_clock u_port0_clock (
    .clk         (clk),
    .request     (port0_request),
    .test_enable (test_enable),
    .port_clk    (port0_clk)
  );

  trig_port_clock u_port1_clock (
    .clk         (clk),
    .request     (port1_request),
    .test_enable (test_enable),
    .port_clk    (port1_clk)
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
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_addr),
    .dout1  (macro_dout1)
  );

  // ----------------------------------------------------------------------------
  // Read buffers
  // ----------------------------------------------------------------------------

  // The read paths are timed with the macro's delays scaled by the slow-corner
  // read estimate, which scales its load slope too, so each read pin sees only
  // the input of one small buffer beside it.
  for (genvar i = 0; i < 8; i++) begin : g_read
    sky130_fd_sc_hd__buf_2 u_buf0 (
      .A (macro_dout0[i]),
      .X (port0_rdata[i])
    );

    sky130_fd_sc_hd__buf_2 u_buf1 (
      .A (macro_dout1[i]),
      .X (port1_rdata[i])
    );
  end

endmodule
