// ==============================================================================
// trig_combiner.sv    Combiner SRAMs, lookup and port clock requests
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
  logic                       port1_in_flight;
  logic                       port1_selected;
  logic                       port1_park_next;
  logic                       port1_park;
  logic                       port1_request;
  logic                       port1_request_q;
  logic [NUM_GROUPS-1:0]      port0_wait;
  logic [NUM_GROUPS-1:0]      port0_read_wait;
  logic [NUM_GROUPS-1:0]      port0_selected;
  logic [NUM_GROUPS-1:0]      port0_park;
  logic [NUM_GROUPS-1:0]      port0_request;
  logic [NUM_GROUPS-1:0]      port0_request_q;

  // ----------------------------------------------------------------------------
  // Lookup address A
  // ----------------------------------------------------------------------------

  // The macros' own input registers form stage A, loaded at the falling edge
  // in the middle of the lookup cycle. Address and select come straight from
  // H, the state and the arm bit, which are all flops with a synchronous
  // reset, so no pin moves inside a sampling window.
  assign lookup = hit_token & hit_taken & armed;

  // ----------------------------------------------------------------------------
  // Port clock requests
  // ----------------------------------------------------------------------------

  // A request gives one port clock pulse, high from the falling edge in its
  // cycle for a whole period. Port 1 stays selected on the row of its last
  // lookup while armed. Once disarmed, and once the last lookup's data are
  // taken at the decision edge, it gets one pulse with the select off, well
  // before a port 0 write can cross the bridge. Port 0 gets that pulse in the
  // cycle after its data are taken. In reset every port clock is held high,
  // which keeps the word lines off, and the first pulse after the reset has
  // the select off, because the macros' own registers may hold any value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_in_reset  <= 1'b1;
      port1_selected  <= 1'b1;
      port1_park      <= 1'b0;
      port1_request_q <= 1'b1;
      port0_wait      <= '0;
      port0_read_wait <= '0;
      port0_selected  <= '1;
      port0_request_q <= '1;
    end else begin
      ports_in_reset  <= 1'b0;
      port1_selected  <= lookup | (port1_selected & ~port1_park);
      port1_park      <= port1_park_next;
      port1_request_q <= port1_request;
      port0_wait      <= port0_select;
      port0_read_wait <= port0_wait;
      port0_selected  <= port0_select | (port0_selected & ~port0_park);
      port0_request_q <= port0_request;
    end
  end

  // The park request is registered, because the request has only half a
  // cycle to the port clock flops of all six macros.
  assign port1_in_flight = lookup | addr_eval | event_eval;
  assign port1_park_next = port1_selected & ~armed & ~port1_in_flight & ~port1_park & ~ports_in_reset;
  assign port1_request   = lookup | port1_park | ports_in_reset;

  assign port0_park    = port0_selected & ~port0_select & ~port0_wait & ~port0_read_wait & ~port0_request_q
                       & ~{NUM_GROUPS{ports_in_reset}};
  assign port0_request = port0_select | port0_park | {NUM_GROUPS{ports_in_reset}};

  // The registers keep their power-up values until rst_n falls, two edges
  // after the reset pin, so the rules are also off while the top's
  // asynchronously asserted reset is low.

  // A request in two cycles in a row would merge two pulses into one high
  // phase and lose the second access.
  port1_spaced : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
    port1_request_q && !$past(ports_in_reset) |-> !port1_request
  ) else $error("port 1 clock requested in two cycles in a row");

  // The lookup's data are taken by the sequencer at the decision edge, two
  // edges after the one that ends the lookup cycle, and the macro holds them
  // until its next rising clock edge.
  port1_held : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
    addr_eval || event_eval |-> !port1_request
  ) else $error("port 1 clocked before its data were taken");

  port1_data_stable : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
    event_eval |-> $stable(lookup_data)
  ) else $error("port 1 read data changed in the cycle before the decision edge");

  port1_disarmed : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
    $past(port1_park_next, 2) && !$past(lookup) |-> $past(port1_request) && !port1_selected
  ) else $error("port 1 left selected after disarming");

  port1_reset : assert property (
    @(posedge clk) disable iff (test_enable)
    !rst_n && $past(!rst_n) |-> port1_request && !lookup
  ) else $error("port 1 clock not held high in reset");

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_port0_rules
    port0_spaced : assert property (
      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
      port0_request_q[g] && !$past(ports_in_reset) |-> !port0_request[g]
    ) else $error("port 0 clock requested in two cycles in a row");

    port0_free : assert property (
      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
      port0_select[g] |-> !port0_selected[g]
    ) else $error("port 0 accessed before its last access was parked");

    port0_parked : assert property (
      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
      $past(port0_select[g], 3) |-> port0_request[g] && !port0_select[g]
    ) else $error("port 0 not parked in the cycle after its data were taken");

    port0_reset : assert property (
      @(posedge clk) disable iff (test_enable)
      !rst_n && $past(!rst_n) |-> port0_request[g] && !port0_select[g]
    ) else $error("port 0 clock not held high in reset");

    // A port 0 write must never meet port 1 selected, whose access device
    // would hold the cell against the write.
    write_apart : assert property (
      @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n || test_enable)
      port0_select[g] && port0_write |-> !port1_selected
    ) else $error("port 0 write while port 1 is selected");
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_sram
    trig_sram_1024x8 u_sram (
      .clk                (clk),
      .test_enable        (test_enable),
      .port0_request      (port0_request[g]),
      .port0_enable       (port0_select[g]),
      .port0_write        (port0_write),
      .port0_addr         (port0_addr),
      .port0_wdata        (port0_wdata),
      .port0_rdata        (port0_rdata[g]),
      .port1_request      (port1_request),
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
  // Events
  // ----------------------------------------------------------------------------

  // The macros hold their read data from the read until their next rising
  // clock edge, so the sequencer takes them at the decision edge directly,
  // in place of an event register. Without a lookup the value is unknown and
  // the sequencer ignores it.
  assign events = lookup_data;

  // The tokens keep their own stage beside the macros.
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

endmodule
