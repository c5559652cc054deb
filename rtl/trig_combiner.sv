// ==============================================================================
// trig_combiner.sv    Combiner SRAMs, lookup and event register V
// ==============================================================================

module trig_combiner
  import trig_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hit_token,
  input  logic                       hit_taken,
  input  logic                       hit_incomplete,
  input  logic [NUM_HITS-1:0]        hits,
  input  logic [3:0]                 state,
  input  logic                       armed,
  output logic                       event_token,
  output logic                       event_taken,
  output logic                       event_incomplete,
  output logic                       event_eval,
  output logic [NUM_EVENTS-1:0]      events,
  input  logic [NUM_GROUPS-1:0]      port0_select,
  input  logic                       port0_write,
  input  logic [9:0]                 port0_addr,
  input  logic [7:0]                 port0_wdata,
  output logic [NUM_GROUPS-1:0][7:0] port0_rdata
);

  localparam int GROUP_HITS = NUM_HITS / NUM_GROUPS;

  logic                       lookup;
  logic                       addr_token;
  logic                       addr_taken;
  logic                       addr_incomplete;
  logic                       addr_eval;
  logic [NUM_GROUPS-1:0][7:0] lookup_data;

  // ----------------------------------------------------------------------------
  // Lookup address A
  // ----------------------------------------------------------------------------

  // The macros' own input registers form stage A. Address and select come
  // straight from H, the state and the arm bit, which are all flops with a
  // synchronous reset, so no pin moves inside a sampling window.
  assign lookup = hit_token & hit_taken & armed;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_sram
    trig_sram_1024x8 u_sram (
      .clk          (clk),
      .port0_enable (port0_select[g]),
      .port0_write  (port0_write),
      .port0_addr   (port0_addr),
      .port0_wdata  (port0_wdata),
      .port0_rdata  (port0_rdata[g]),
      .port1_enable (lookup),
      .port1_addr   ({state, hits[GROUP_HITS*g +: GROUP_HITS]}),
      .port1_rdata  (lookup_data[g])
    );
  end

  // token beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_token      <= 1'b0;
      addr_taken      <= 1'b0;
      addr_incomplete <= 1'b0;
      addr_eval       <= 1'b0;
    end else begin
      addr_token      <= hit_token;
      addr_taken      <= hit_taken;
      addr_incomplete <= hit_incomplete;
      addr_eval       <= lookup;
    end
  end

  // ----------------------------------------------------------------------------
  // Event register V
  // ----------------------------------------------------------------------------

  // A disarm at the address or event edge leaves armed low at the decision
  // edge, where the sequencer drops the evaluation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_token      <= 1'b0;
      event_taken      <= 1'b0;
      event_incomplete <= 1'b0;
      event_eval       <= 1'b0;
    end else begin
      event_token      <= addr_token;
      event_taken      <= addr_taken;
      event_incomplete <= addr_incomplete;
      event_eval       <= addr_eval;
    end
  end

  // Loaded at every edge without an enable, because the read data arrive
  // late in the cycle. Without a lookup the value is unknown and the
  // sequencer ignores it.
  always_ff @(posedge clk) begin
    events <= lookup_data;
  end

endmodule
