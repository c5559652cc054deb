// ==============================================================================
// trig_ingress.sv    Input register of the west stream
// ==============================================================================

module trig_ingress
  import trig_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_k,
  input  logic        rx_sop,
  input  logic [1:0]  rx_sop_lane,
  input  logic        rx_eop,
  input  logic [1:0]  rx_eop_lane,
  input  logic        rx_err,
  input  logic [1:0]  rx_proto,
  output logic [45:0] in_word
);

  logic [WORD_BITS-1:0] pin_word;

  always_comb begin
    pin_word[W_VALID]         = rx_valid;
    pin_word[W_DATA +: 32]    = rx_data;
    pin_word[W_K +: 4]        = rx_k;
    pin_word[W_SOP]           = rx_sop;
    pin_word[W_SOP_LANE +: 2] = rx_sop_lane;
    pin_word[W_EOP]           = rx_eop;
    pin_word[W_EOP_LANE +: 2] = rx_eop_lane;
    pin_word[W_ERR]           = rx_err;
    pin_word[W_PROTO +: 2]    = rx_proto;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
    end else begin
      in_word <= pin_word;
    end
  end

endmodule
