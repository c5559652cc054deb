// ==============================================================================
// trig_sequencer.sv    Rule evaluation, state, counters, timers, cross-trigger
// ==============================================================================

module trig_sequencer
  import trig_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_port_n,
  input  logic                  test_enable,
  input  logic                  cfg_write,
  input  logic [15:2]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  input  logic                  event_token,
  input  logic                  event_taken,
  input  logic                  event_incomplete,
  input  logic                  event_eval,
  input  logic [NUM_EVENTS-1:0] events,
  input  logic [1:0]            xtrig_in,
  output logic [1:0]            xtrig_out,
  output logic [3:0]            state,
  output logic                  armed,
  output logic                  dec_token,
  output logic [15:0]           decision
);

  localparam int CTRL_ARM          = 0;
  localparam int CTRL_DEFAULT_KEEP = 1;
  localparam int NUM_OPERANDS      = 64;
  localparam int NUM_LATCHES       = 2;

  logic                                   ctrl_write;
  logic                                   arm;
  logic                                   disarm;
  logic                                   default_keep;
  logic                                   triggered;
  logic                                   evaluate;
  logic                                   take;

  logic [NUM_RULES-1:0][31:0]             rules;
  logic [31:0]                            rule_rdata;
  logic [31:0]                            register_rdata;

  logic [NUM_OPERANDS-1:0]                operand;
  logic [NUM_RULES-1:0]                   operand_a;
  logic [NUM_RULES-1:0]                   operand_b;
  logic [NUM_RULES-1:0]                   rule_true;
  logic [NUM_RULES-1:0]                   rule_fire;
  logic                                   fired;
  logic [1:0]                             fired_index;
  logic [3:0]                             fired_next;
  logic                                   fired_trigger;
  logic                                   fired_drop;
  logic                                   fired_slice;
  logic [1:0]                             fired_xtrig;
  logic [3:0]                             state_after;
  logic [15:0]                            next_decision;
  logic [1:0]                             xtrig_pulse;

  logic [NUM_COUNTERS-1:0][NUM_RULES-1:0] clear_by_rule;
  logic [NUM_COUNTERS-1:0][NUM_RULES-1:0] add_by_rule;
  logic [NUM_TIMERS-1:0][NUM_RULES-1:0]   start_by_rule;
  logic [NUM_COUNTERS-1:0]                counter_clear;
  logic [NUM_COUNTERS-1:0]                counter_add;
  logic [NUM_TIMERS-1:0]                  timer_start;
  logic [NUM_COUNTERS-1:0]                counter_clear_q;
  logic [NUM_COUNTERS-1:0]                counter_add_q;

  logic [NUM_COUNTERS-1:0][31:0]          counter;
  logic [31:0]                            counter_limit [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0]                counter_expired;
  logic [NUM_TIMERS-1:0][31:0]            timer;
  logic [31:0]                            timer_limit   [NUM_TIMERS];
  logic [NUM_TIMERS-1:0]                  timer_running;
  logic [NUM_TIMERS-1:0]                  timer_expired;
  logic [NUM_LATCHES-1:0]                 xtrig_in_q;
  logic [NUM_LATCHES-1:0]                 latch;

  // ----------------------------------------------------------------------------
  // CTRL
  // ----------------------------------------------------------------------------

  assign ctrl_write = cfg_write & (cfg_addr == A_CTRL[15:2]);
  assign arm        = ctrl_write & cfg_wdata[CTRL_ARM] & ~armed;
  assign disarm     = ctrl_write & ~cfg_wdata[CTRL_ARM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      default_keep <= 1'b1;
    end else if (ctrl_write) begin
      armed        <= cfg_wdata[CTRL_ARM];
      default_keep <= cfg_wdata[CTRL_DEFAULT_KEEP];
    end
  end

  // ----------------------------------------------------------------------------
  // Limits and rules
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter_limit
    trig_cfg_word u_word (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (cfg_write & (cfg_addr == A_COUNTER_LIMIT[15:2] + 14'(k))),
      .wdata        (cfg_wdata),
      .q            (counter_limit[k])
    );
  end

  for (genvar j = 0; j < NUM_TIMERS; j++) begin : g_timer_limit
    trig_cfg_word u_word (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (cfg_write & (cfg_addr == A_TIMER_LIMIT[15:2] + 14'(j))),
      .wdata        (cfg_wdata),
      .q            (timer_limit[j])
    );
  end

  trig_rule_table u_rule_table (
    .clk         (clk),
    .test_enable (test_enable),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (rule_rdata),
    .state       (state),
    .rules       (rules)
  );

  // ----------------------------------------------------------------------------
  // Rule evaluation
  // ----------------------------------------------------------------------------

  always_comb begin
    operand                                = '0;
    operand[NUM_EVENTS-1:0]                = events;
    operand[OP_COUNTER +: NUM_COUNTERS]    = counter_expired;
    operand[OP_TIMER +: NUM_TIMERS]        = timer_expired;
    operand[OP_XTRIG +: NUM_LATCHES]       = latch;
    operand[OP_INCOMPLETE]                 = event_incomplete;
    operand[OP_TRUE]                       = 1'b1;
  end

  for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
    assign operand_a[r] = operand[rules[r][R_SEL_A +: 6]] ^ rules[r][R_INV_A];
    assign operand_b[r] = operand[rules[r][R_SEL_B +: 6]] ^ rules[r][R_INV_B];
    assign rule_true[r] = rules[r][R_ENABLE] & operand_a[r] & operand_b[r];
  end

  // first enabled rule that holds
  always_comb begin
    rule_fire = '0;
    for (int r = NUM_RULES - 1; r >= 0; r--) begin
      if (rule_true[r]) begin
        rule_fire = NUM_RULES'(1) << r;
      end
    end
  end

  assign fired       = |rule_true;
  assign fired_index = {rule_fire[3] | rule_fire[2], rule_fire[3] | rule_fire[1]};

  always_comb begin
    fired_next    = '0;
    fired_trigger = 1'b0;
    fired_drop    = 1'b0;
    fired_slice   = 1'b0;
    fired_xtrig   = '0;
    for (int r = 0; r < NUM_RULES; r++) begin
      fired_next    = fired_next    | ({4{rule_fire[r]}} & rules[r][R_NEXT +: 4]);
      fired_trigger = fired_trigger | (rule_fire[r] & rules[r][R_TRIGGER]);
      fired_drop    = fired_drop    | (rule_fire[r] & rules[r][R_DROP]);
      fired_slice   = fired_slice   | (rule_fire[r] & rules[r][R_SLICE]);
      fired_xtrig   = fired_xtrig   | ({2{rule_fire[r]}} & rules[r][R_XTRIG +: 2]);
    end
  end

  // An evaluation is dropped by a disarm at its own decision edge, and by
  // one at an earlier edge through armed.
  assign evaluate    = event_eval & armed & ~disarm;
  assign take        = evaluate & fired;
  assign state_after = fired ? fired_next : state;

  // ----------------------------------------------------------------------------
  // State and status
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      state <= '0;
    end else if (take) begin
      state <= fired_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      triggered <= 1'b0;
    end else if (evaluate && fired_trigger) begin
      triggered <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  // Rule fields are decoded ahead of the late fire vector.
  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
      assign clear_by_rule[k][r] = rules[r][R_COUNT_CLR] & (rules[r][R_COUNT_SEL +: 2] == 2'(k));
      assign add_by_rule[k][r]   = rules[r][R_COUNT_INC] & (rules[r][R_COUNT_SEL +: 2] == 2'(k));
    end

    assign counter_clear[k] = evaluate & |(rule_fire & clear_by_rule[k]);
    assign counter_add[k]   = evaluate & |(rule_fire & add_by_rule[k]);
  end

  for (genvar j = 0; j < NUM_TIMERS; j++) begin : g_timer_start
    for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
      assign start_by_rule[j][r] = rules[r][R_TIMER_GO] & (rules[r][R_TIMER_SEL] == 1'(j));
    end

    assign timer_start[j] = evaluate & |(rule_fire & start_by_rule[j]);
  end

  // Counter actions land one edge after the decision, so the late fire
  // vector meets a few flops instead of the carry chains. The next
  // evaluation decides three edges later at the earliest, and a register read
  // may see either side of an update.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear_q <= '0;
      counter_add_q   <= '0;
    end else begin
      counter_clear_q <= counter_clear;
      counter_add_q   <= counter_add;
    end
  end

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter_value
    always_ff @(posedge clk) begin
      if (!rst_n || arm || counter_clear_q[k]) begin
        counter[k] <= '0;
      end else if (counter_add_q[k] && !(&counter[k])) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end

    // ready one edge after the counter, ahead of the next evaluation
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_expired[k] <= 1'b0;
      end else begin
        counter_expired[k] <= counter[k] >= counter_limit[k];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Timers
  // ----------------------------------------------------------------------------

  // A timer is cleared at its start's decision edge t, which puts the late
  // fire vector on one gate ahead of the flops and keeps it off the carry
  // chain. Its expired flag lags by one edge, so the evaluations that see it
  // expired decide at t + TIMER_LIMIT + 2 or later.
  for (genvar j = 0; j < NUM_TIMERS; j++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n || arm) begin
        timer[j]         <= '0;
        timer_running[j] <= 1'b0;
      end else if (timer_start[j]) begin
        timer[j]         <= '0;
        timer_running[j] <= 1'b1;
      end else if (armed && timer_running[j] && !(&timer[j])) begin
        timer[j]         <= timer[j] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_expired[j] <= 1'b0;
      end else begin
        timer_expired[j] <= timer_running[j] & (timer[j] >= timer_limit[j]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cross-trigger
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      xtrig_in_q <= '0;
    end else begin
      xtrig_in_q <= xtrig_in;
    end
  end

  // An evaluation clears the latches at its decision edge, but a pulse
  // latched at that edge survives for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n || arm) begin
      latch <= '0;
    end else if (armed) begin
      latch <= (evaluate ? '0 : latch) | xtrig_in_q;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      xtrig_out <= '0;
    end else begin
      xtrig_out <= xtrig_pulse;
    end
  end

  // ----------------------------------------------------------------------------
  // Decision D
  // ----------------------------------------------------------------------------

  always_comb begin
    next_decision                   = '0;
    next_decision[D_KEEP]           = take ? ~fired_drop : default_keep;
    next_decision[D_TRIGGER]        = evaluate & fired_trigger;
    next_decision[D_SLICE]          = evaluate & fired_slice;
    next_decision[D_EVALUATED]      = evaluate;
    next_decision[D_SPACING]        = ~event_taken;
    next_decision[D_INCOMPLETE]     = event_incomplete;
    next_decision[D_FIRED]          = take;
    next_decision[D_XTRIG]          = evaluate & |fired_xtrig;
    next_decision[D_RULE +: 2]      = evaluate ? fired_index : '0;
    next_decision[D_STATE +: 4]     = evaluate ? state_after : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_token   <= 1'b0;
      decision    <= '0;
      xtrig_pulse <= '0;
    end else begin
      dec_token   <= event_token;
      decision    <= next_decision;
      xtrig_pulse <= evaluate ? fired_xtrig : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Read back
  // ----------------------------------------------------------------------------

  always_comb begin
    register_rdata = '0;
    if (cfg_addr == A_CTRL[15:2]) begin
      register_rdata[CTRL_ARM]          = armed;
      register_rdata[CTRL_DEFAULT_KEEP] = default_keep;
    end
    if (cfg_addr == A_STATUS[15:2]) begin
      register_rdata[7:0] = {latch, triggered, armed, state};
    end
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (cfg_addr == A_COUNTER[15:2] + 14'(k)) begin
        register_rdata = counter[k];
      end
      if (cfg_addr == A_COUNTER_LIMIT[15:2] + 14'(k)) begin
        register_rdata = counter_limit[k];
      end
    end
    for (int j = 0; j < NUM_TIMERS; j++) begin
      if (cfg_addr == A_TIMER[15:2] + 14'(j)) begin
        register_rdata = timer[j];
      end
      if (cfg_addr == A_TIMER_LIMIT[15:2] + 14'(j)) begin
        register_rdata = timer_limit[j];
      end
    end
  end

  assign cfg_rdata = register_rdata | rule_rdata;

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // The rule copy and the counter flags are one edge old at an evaluation.
  // They are current only if nothing changed them at the edge before.
  // verilator lint_off SYNCASYNCNET
  copies_current : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_port_n)
    evaluate |-> $stable(state) && $stable(counter)
  ) else $error("rule copy or counter flag stale at an evaluation");
  // verilator lint_on SYNCASYNCNET

  // The events are the SRAMs' held read data, timed as a two-cycle path from
  // the port clock's falling edge to the decision edge. At every other edge
  // nothing that is loaded may depend on them.
  decision_edge_only : assert property (
    @(posedge clk) disable iff (!rst_n)
    !evaluate |-> !take && !(|counter_clear) && !(|counter_add) && !(|timer_start)
                  && !next_decision[D_TRIGGER] && !next_decision[D_SLICE] && !next_decision[D_XTRIG]
  ) else $error("state, counter, timer or decision loaded from the events off the decision edge");

endmodule
