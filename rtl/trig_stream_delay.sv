// ==============================================================================
// trig_stream_delay.sv    Twelve-stage delay line of the stream word
// ==============================================================================

module trig_stream_delay
  import trig_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [45:0] in_word,
  output logic [45:0] dly_word
);

  localparam int DEPTH = 12;

  logic [WORD_BITS-1:0] stage [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= in_word;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign dly_word = stage[DEPTH-1];

endmodule
