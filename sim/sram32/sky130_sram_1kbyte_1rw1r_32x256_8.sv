// ==============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv    Derivative SRAM model with port rule monitor
// ==============================================================================

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout              vccd1,
  inout              vssd1,
`endif
  input              clk0,
  input              csb0,
  input              web0,
  input        [3:0] wmask0,
  input        [7:0] addr0,
  input       [31:0] din0,
  output reg  [31:0] dout0,
  input              clk1,
  input              csb1,
  input        [7:0] addr1,
  output reg  [31:0] dout1
);

  // ============================================================================
  // Memory
  // ============================================================================

  localparam real READ_DELAY  = 3.0;
  localparam real OUTPUT_HOLD = 1.0;
  localparam int  LANES       = 4;

  reg [31:0] memory [0:255];

  reg        port0_select_n;
  reg        port0_write_n;
  reg  [3:0] port0_mask;
  reg  [7:0] port0_address;
  reg [31:0] port0_data;
  reg        port1_select_n;
  reg  [7:0] port1_address;

  // Port 0 registers
  always @(posedge clk0) begin
    port0_select_n = csb0;
    port0_write_n  = web0;
    port0_mask     = wmask0;
    port0_address  = addr0;
    port0_data     = din0;
    dout0 <= #(OUTPUT_HOLD) 32'bx;
  end

  // Port 1 registers
  always @(posedge clk1) begin
    port1_select_n = csb1;
    port1_address  = addr1;
    dout1 <= #(OUTPUT_HOLD) 32'bx;
  end

  // Port 0 write, byte lanes
  always @(negedge clk0)
    if (!port0_select_n && !port0_write_n)
      for (int lane = 0; lane < LANES; lane++)
        if (port0_mask[lane])
          memory[port0_address][8 * lane +: 8] = port0_data[8 * lane +: 8];

  // Port 0 read
  always @(negedge clk0)
    if (!port0_select_n && port0_write_n)
      dout0 <= #(READ_DELAY) memory[port0_address];

  // Port 1 read
  always @(negedge clk1)
    if (!port1_select_n)
      dout1 <= #(READ_DELAY) memory[port1_address];

  // ============================================================================
  // Port clock rules
  // ============================================================================

  // A high phase longer than HOLD_LEAST is a reset hold. Nothing is judged on
  // a port before its first hold has fallen, because gate-level runs start
  // from random states. The grid of core_clk's falling edges is taken from
  // the first fall of a hold on either port.
  localparam real PERIOD      = 13.333;
  localparam real TOLERANCE   = 0.05;
  localparam real HOLD_LEAST  = 1.5 * PERIOD;
  localparam real RESET_LEAST = 12.0 * PERIOD;
  localparam real SETTLE      = 0.001;

  // Port 0's park rises four periods after its access, one period later than
  // on the 8-bit macro, because the read-back is taken one edge later.
  localparam real PARK_DELAY  = 4.0 * PERIOD;

  bit      grid_known  = 1'b0;
  realtime grid_origin = 0.0;

  function automatic bit on_grid(input realtime moment);
    real offset;
    offset = (moment - grid_origin) / PERIOD;
    offset = (offset - $floor(offset + 0.5)) * PERIOD;
    return offset <= TOLERANCE && offset >= -TOLERANCE;
  endfunction

  function automatic bit near(input realtime moment, input realtime expected);
    return moment - expected <= TOLERANCE && expected - moment <= TOLERANCE;
  endfunction

  string instance_name;

  initial instance_name = $sformatf("%m");

  task automatic violation(input string rule, input int port, input realtime moment, input string detail);
    $error("port rule %s: %s port %0d at %0.3f ns: %s", rule, instance_name, port, moment, detail);
  endtask

  // ----------------------------------------------------------------------------
  // Edge records
  // ----------------------------------------------------------------------------

  // A rise is judged at the fall that ends its high phase, once it is known
  // whether the phase was a pulse or a reset hold.
  bit      judged        [2] = '{1'b0, 1'b0};
  realtime rise_time     [2] = '{0.0, 0.0};
  bit      rise_selected [2] = '{1'b0, 1'b0};
  bit      rise_conflict [2] = '{1'b0, 1'b0};

  // Registered state since the last rise
  bit      port1_selected   = 1'b0;
  bit      port0_write_open = 1'b0;

  // Expected pulses. A newer expectation or a reset hold replaces the token.
  bit      reset_park_due [2] = '{1'b0, 1'b0};
  realtime reset_park_at  [2] = '{0.0, 0.0};
  int      expect_token   [2] = '{0, 0};
  bit      access_park_due = 1'b0;
  realtime access_park_at  = 0.0;
  bit      lookup_open     = 1'b0;
  realtime lookup_at       = 0.0;

  always @(posedge clk0) begin
    rise_time[0]     = $realtime;
    rise_selected[0] = csb0 === 1'b0;
    port0_write_open = csb0 === 1'b0 ? web0 === 1'b0 : 1'b0;
  end

  always @(posedge clk1) begin
    rise_time[1]     = $realtime;
    rise_selected[1] = csb1 === 1'b0;
    port1_selected   = csb1 === 1'b0;
  end

  // Both ports register at the same falling edge of core_clk, so the
  // conflicts are taken a step later, after the other port's rise at that
  // edge has been recorded.
  always @(posedge clk0) begin
    #(SETTLE);
    rise_conflict[0] = port0_write_open && port1_selected;
  end

  always @(posedge clk1) begin
    #(SETTLE);
    rise_conflict[1] = rise_selected[1] && port0_write_open;
  end

  // ----------------------------------------------------------------------------
  // Deadlines
  // ----------------------------------------------------------------------------

  // A missing pulse has no fall to be judged at, so every expected rise is
  // also awaited just after its time.
  task automatic await_rise(input int port, input realtime due, input realtime since, input int token,
                            input string rule);
    fork
      begin
        #(due + 2.0 * TOLERANCE - $realtime);
        if (expect_token[port] == token && rise_time[port] <= since) begin
          if (rule == "reset-park") reset_park_due[port] = 1'b0;
          else                      access_park_due      = 1'b0;
          violation(rule, port, due, "no park pulse rises here");
        end
      end
    join_none
  endtask

  // ----------------------------------------------------------------------------
  // Reset hold
  // ----------------------------------------------------------------------------

  task automatic hold_fell(input int port, input realtime width);
    realtime fall = $realtime;

    if (judged[port] && width < RESET_LEAST - TOLERANCE)
      violation("reset-hold", port, fall,
                $sformatf("high for %0.3f ns from %0.3f ns, shorter than a core reset of 12 periods",
                          width, rise_time[port]));
    if (grid_known && judged[port] && !on_grid(fall))
      violation("clock-grid", port, fall, "hold falls off the falling edges of core_clk");

    if (!grid_known) begin
      grid_known  = 1'b1;
      grid_origin = fall;
    end
    judged[port] = 1'b1;

    if (port == 0) access_park_due = 1'b0;
    else           lookup_open     = 1'b0;

    reset_park_due[port] = 1'b1;
    reset_park_at[port]  = fall + PERIOD;
    expect_token[port]   = expect_token[port] + 1;
    await_rise(port, reset_park_at[port], fall, expect_token[port], "reset-park");
  endtask

  // ----------------------------------------------------------------------------
  // Pulse
  // ----------------------------------------------------------------------------

  task automatic pulse_fell(input int port, input realtime width);
    realtime rise     = rise_time[port];
    bit      selected = rise_selected[port];

    if (!judged[port]) return;

    if (!near(width, PERIOD))
      violation("pulse-width", port, rise, $sformatf("high for %0.3f ns, one period expected", width));
    if (!on_grid(rise))
      violation("clock-grid", port, rise, "rise off the falling edges of core_clk");

    // First pulse after a reset hold
    if (reset_park_due[port]) begin
      reset_park_due[port] = 1'b0;
      expect_token[port]   = expect_token[port] + 1;
      if (!near(rise, reset_park_at[port]))
        violation("reset-park", port, rise,
                  $sformatf("first pulse after the hold, expected at %0.3f ns", reset_park_at[port]));
      else if (selected)
        violation("reset-park", port, rise, "first pulse after the hold registers the port selected");
    end

    if (port == 0) begin
      if (access_park_due) begin
        access_park_due = 1'b0;
        expect_token[0] = expect_token[0] + 1;
        if (!near(rise, access_park_at))
          violation("port0-park", 0, rise,
                    $sformatf("pulse after an access, park expected at %0.3f ns", access_park_at));
        else if (selected)
          violation("port0-park", 0, rise, "pulse four periods after an access registers another access");
      end
      if (selected) begin
        access_park_due = 1'b1;
        access_park_at  = rise + PARK_DELAY;
        expect_token[0] = expect_token[0] + 1;
        await_rise(0, access_park_at, $realtime, expect_token[0], "port0-park");
      end
      if (rise_conflict[0])
        violation("write-meets-lookup", 0, rise, "write registered while port 1 is selected");
    end else begin
      if (lookup_open && rise < lookup_at + 3.0 * PERIOD - TOLERANCE)
        violation("port1-spacing", 1, rise,
                  $sformatf("rise %0.3f ns after the lookup at %0.3f ns", rise - lookup_at, lookup_at));
      lookup_open = selected;
      lookup_at   = rise;
      if (rise_conflict[1])
        violation("lookup-meets-write", 1, rise, "lookup registered before port 0 parked after a write");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Falling edges
  // ----------------------------------------------------------------------------

  always @(negedge clk0) begin
    automatic realtime width = $realtime - rise_time[0];
    if (width > HOLD_LEAST) hold_fell(0, width);
    else                    pulse_fell(0, width);
  end

  always @(negedge clk1) begin
    automatic realtime width = $realtime - rise_time[1];
    if (width > HOLD_LEAST) hold_fell(1, width);
    else                    pulse_fell(1, width);
  end

endmodule
