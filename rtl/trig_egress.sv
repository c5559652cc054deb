// ==============================================================================
// trig_egress.sv    Decision merge and east output register
// ==============================================================================

module trig_egress
  import trig_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [45:0] dly_word,
  input  logic        dec_token,
  input  logic [15:0] decision,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_k,
  output logic        tx_sop,
  output logic [1:0]  tx_sop_lane,
  output logic        tx_eop,
  output logic [1:0]  tx_eop_lane,
  output logic        tx_err,
  output logic [1:0]  tx_proto,
  output logic [15:0] tx_decision
);

  logic sop_word;

  assign sop_word = dly_word[W_VALID] & dly_word[W_SOP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      tx_data     <= '0;
      tx_k        <= '0;
      tx_sop      <= 1'b0;
      tx_sop_lane <= '0;
      tx_eop      <= 1'b0;
      tx_eop_lane <= '0;
      tx_err      <= 1'b0;
      tx_proto    <= '0;
      tx_decision <= '0;
    end else begin
      tx_valid    <= dly_word[W_VALID];
      tx_data     <= dly_word[W_DATA +: 32];
      tx_k        <= dly_word[W_K +: 4];
      tx_sop      <= dly_word[W_SOP];
      tx_sop_lane <= dly_word[W_SOP_LANE +: 2];
      tx_eop      <= dly_word[W_EOP];
      tx_eop_lane <= dly_word[W_EOP_LANE +: 2];
      tx_err      <= dly_word[W_ERR];
      tx_proto    <= dly_word[W_PROTO +: 2];
      tx_decision <= sop_word ? decision : '0;
    end
  end

  // token and SOP word must meet at stage 13
  token_in_step : assert property (@(posedge clk) disable iff (!rst_n) dec_token == sop_word)
    else $error("decision token out of step with the SOP word");

endmodule
