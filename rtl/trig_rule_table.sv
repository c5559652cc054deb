// ==============================================================================
// trig_rule_table.sv    Rule words of all states, read by state
// ==============================================================================

module trig_rule_table
  import trig_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic                       cfg_write,
  input  logic [15:2]                cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,
  input  logic [3:0]                 state,
  output logic [NUM_RULES-1:0][31:0] rules
);

  localparam int NUM_WORDS   = NUM_STATES * NUM_RULES;
  localparam int STORED_BITS = R_XTRIG + 3;

  logic                                  table_selected;
  logic [STORED_BITS-1:0]                stored [NUM_WORDS];
  logic [31:0]                           word   [NUM_WORDS];
  logic [NUM_RULES-1:0][STORED_BITS-1:0] current;

  // ----------------------------------------------------------------------------
  // Rule words
  // ----------------------------------------------------------------------------

  assign table_selected = cfg_addr[15:8] == A_RULE[15:8];

  // reserved bits 30:29 are not stored
  for (genvar i = 0; i < NUM_WORDS; i++) begin : g_word
    trig_cfg_word #(
      .WIDTH (STORED_BITS)
    ) u_word (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (cfg_write & table_selected & (cfg_addr[7:2] == 6'(i))),
      .wdata        ({cfg_wdata[R_ENABLE], cfg_wdata[R_XTRIG+1:0]}),
      .q            (stored[i])
    );

    assign word[i] = {stored[i][STORED_BITS-1], 2'b00, stored[i][STORED_BITS-2:0]};
  end

  assign cfg_rdata = table_selected ? word[cfg_addr[7:2]] : '0;

  // ----------------------------------------------------------------------------
  // Rules of the current state
  // ----------------------------------------------------------------------------

  // The copy is loaded at every edge and takes the table read off the event to
  // decision path. The state changes only at a decision edge, at the arming
  // edge and in reset, and the next evaluation decides three edges later at
  // the earliest, so the copy is current whenever it is used.
  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_RULES; r++) begin
      current[r] <= stored[{state, 2'(r)}];
    end
  end

  for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
    assign rules[r] = {current[r][STORED_BITS-1], 2'b00, current[r][STORED_BITS-2:0]};
  end

endmodule
