// ==============================================================================
// trig_combiner.sv    Combiner SRAMs, lookup and event register V
// ==============================================================================

module trig_combiner
  import trig_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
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
  logic                       ports_in_reset;
  logic                       port1_clock_enable;
  logic [NUM_GROUPS-1:0]      port0_wait;
  logic [NUM_GROUPS-1:0]      port0_park;
  logic [NUM_GROUPS-1:0]      port0_clock_enable;

  // ----------------------------------------------------------------------------
  // Lookup address A
  // ----------------------------------------------------------------------------

  // The macros' own input registers form stage A, loaded at the falling edge
  // in the middle of the lookup cycle. Address and select come straight from
  // H, the state and the arm bit, which are all flops with a synchronous
  // reset, so no pin moves inside a sampling window.
  assign lookup = hit_token & hit_taken & armed;

  // ----------------------------------------------------------------------------
  // Port clock enables
  // ----------------------------------------------------------------------------

  // A port left selected keeps its last word line on while its clock is low,
  // which would fight a port 0 write into that row. Each access is therefore
  // followed, in the cycle after its data are sampled, by one pulse with the
  // select off. In reset every gate stays open with the selects off, so the
  // macros' own registers are deselected before the first access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_in_reset <= 1'b1;
      port0_wait     <= '0;
      port0_park     <= '0;
    end else begin
      ports_in_reset <= 1'b0;
      port0_wait     <= port0_select;
      port0_park     <= port0_wait;
    end
  end

  // The lookup two edges back is event_eval, sampled at the last edge.
  assign port1_clock_enable = lookup | event_eval | ports_in_reset;
  assign port0_clock_enable = port0_select | port0_park | {NUM_GROUPS{ports_in_reset}};

  // An access is followed by one cycle with the gate shut, while its data
  // are sampled, and then by one pulse with the select off.
  port1_shut : assert property (
    @(posedge clk) disable iff (!rst_n || test_enable)
    $past(port1_clock_enable && lookup) |-> !port1_clock_enable
  ) else $error("port 1 clocked before its data were sampled");

  port1_parked : assert property (
    @(posedge clk) disable iff (!rst_n || test_enable)
    $past(port1_clock_enable && lookup, 2) |-> port1_clock_enable && !lookup
  ) else $error("port 1 left selected after its data were sampled");

  port1_reset : assert property (
    @(posedge clk) disable iff (test_enable)
    !rst_n && $past(!rst_n) |-> port1_clock_enable && !lookup
  ) else $error("port 1 not deselected in reset");

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_port0_rules
    port0_shut : assert property (
      @(posedge clk) disable iff (!rst_n || test_enable)
      $past(port0_clock_enable[g] && port0_select[g]) |-> !port0_clock_enable[g]
    ) else $error("port 0 clocked before its data were sampled");

    port0_parked : assert property (
      @(posedge clk) disable iff (!rst_n || test_enable)
      $past(port0_clock_enable[g] && port0_select[g], 2) |-> port0_clock_enable[g] && !port0_select[g]
    ) else $error("port 0 left selected after its data were sampled");

    port0_reset : assert property (
      @(posedge clk) disable iff (test_enable)
      !rst_n && $past(!rst_n) |-> port0_clock_enable[g] && !port0_select[g]
    ) else $error("port 0 not deselected in reset");
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_sram
    trig_sram_1024x8 u_sram (
      .clk                (clk),
      .test_enable        (test_enable),
      .port0_clock_enable (port0_clock_enable[g]),
      .port0_enable       (port0_select[g]),
      .port0_write        (port0_write),
      .port0_addr         (port0_addr),
      .port0_wdata        (port0_wdata),
      .port0_rdata        (port0_rdata[g]),
      .port1_clock_enable (port1_clock_enable),
      .port1_enable       (lookup),
      .port1_addr         ({state, hits[GROUP_HITS*g +: GROUP_HITS]}),
      .port1_rdata        (lookup_data[g])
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
