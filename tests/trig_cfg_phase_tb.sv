// ==============================================================================
// trig_cfg_phase_tb.sv    Open phase of the configuration latches
// ==============================================================================

`timescale 1ns/1ps

// ==============================================================================
// Record shared with the monitors
// ==============================================================================

package trig_cfg_phase_pkg;

  bit          checking    = 0;
  int unsigned errors      = 0;
  int unsigned pulses      = 0;
  int          pulsed_gate = -1;
  int unsigned latch_words = 0;
  string       gate_names [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endfunction

  function automatic int add_gate(string name);
    gate_names.push_back(name);
    return gate_names.size() - 1;
  endfunction

endpackage

// ==============================================================================
// Monitors
// ==============================================================================

// Bound to the clock gate cell, which keeps its name in every build of the
// design, the flattened one of the mutant runs included. The gate's own CLK
// pin is not trusted, so the phase is judged against the bench's core_clk.
module trig_cfg_gate_monitor (
  input wire core_clk,
  input wire core_clk_late,
  input wire enable,
  input wire gated_clk
);

  import trig_cfg_phase_pkg::*;

  int    gate;
  string name;
  bit    write_edge = 0;

  initial begin
    name = $sformatf("%m");
    gate = add_gate(name);
  end

  always @(posedge core_clk) write_edge = (enable === 1'b1);

  always @(posedge core_clk_late) begin
    if (checking) begin
      if (gated_clk !== write_edge)
        fail($sformatf("%s: gated clock is %b in the high phase after a core_clk edge with write enable %b",
                       name, gated_clk, write_edge));
      else if (write_edge) begin
        pulses++;
        pulsed_gate = gate;
      end
    end
  end

  always @(negedge core_clk_late) begin
    if (checking && gated_clk !== 1'b0)
      fail($sformatf("%s: gated clock is %b in the low phase of core_clk", name, gated_clk));
  end

  always @(posedge gated_clk) begin
    if (checking && core_clk !== 1'b1)
      fail($sformatf("%s: gated clock rose while core_clk was low", name));
  end

  always @(negedge gated_clk) begin
    if (checking && core_clk !== 1'b0)
      fail($sformatf("%s: gated clock fell while core_clk was high", name));
  end

endmodule

// Bound to the word wrapper, which only the hierarchical builds keep
module trig_cfg_latch_monitor #(
  parameter int WIDTH = 32
) (
  input wire             gated_clk,
  input wire [WIDTH-1:0] q
);

  import trig_cfg_phase_pkg::*;

  initial latch_words++;

  always @(q) begin
    if (checking && gated_clk !== 1'b1)
      fail($sformatf("%m: latch output changed to %h while its gated clock was %b", q, gated_clk));
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_2 trig_cfg_gate_monitor u_phase_monitor (
  .core_clk      (trig_cfg_phase_tb.core_clk),
  .core_clk_late (trig_cfg_phase_tb.core_clk_late),
  .enable        (GATE),
  .gated_clk     (GCLK)
);

bind trig_cfg_word trig_cfg_latch_monitor #(.WIDTH(WIDTH)) u_latch_monitor (
  .gated_clk (gated_clk),
  .q         (q)
);

// ==============================================================================
// Testbench
// ==============================================================================

module trig_cfg_phase_tb;

  import trig_cfg_phase_pkg::*;

  localparam real     SETTLE      = 0.5;
  localparam real     DRIVE       = 1.0;
  localparam int      MAX_WAITS   = 64;
  localparam realtime WATCHDOG_NS = 3.0e6;

  localparam bit [1:0]  HTRANS_IDLE   = 2'b00;
  localparam bit [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam bit [15:0] ADDR_ID       = 16'h0000;
  localparam bit [15:0] ADDR_REVISION = 16'h0004;
  localparam bit [15:0] ADDR_CTRL     = 16'h0008;
  localparam bit [31:0] ID_VALUE      = 32'h5452_4947;
  localparam bit [15:0] MASK_14_VALUE = 16'h0780;

  // ============================================================================
  // Run settings
  // ============================================================================

  real core_period = 13.333;
  real hclk_period = 20.0;
  real hclk_offset;
  int  seed        = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hclk_offset = 1.0 + 18.0 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
    void'($urandom(seed));
  end

  // ============================================================================
  // Clocks
  // ============================================================================

  // core_clk_late follows core_clk by SETTLE, so the monitors read settled levels
  logic core_clk      = 1'b0;
  logic core_clk_late = 1'b0;
  logic hclk          = 1'b0;

  initial begin
    real high;
    real low;
    #0;
    high = $floor(core_period * 500.0) / 1000.0;
    low  = core_period - high;
    #(low);
    forever begin
      core_clk = 1'b1;
      #(SETTLE) core_clk_late = 1'b1;
      #(high - SETTLE) core_clk = 1'b0;
      #(SETTLE) core_clk_late = 1'b0;
      #(low - SETTLE);
    end
  end

  initial begin
    #0;
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  // ============================================================================
  // Design
  // ============================================================================

  logic core_rst_n = 1'b1;
  logic hresetn    = 1'b1;

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = 16'h0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  wire         tx_valid;
  wire  [31:0] tx_data;
  wire  [3:0]  tx_k;
  wire         tx_sop;
  wire  [1:0]  tx_sop_lane;
  wire         tx_eop;
  wire  [1:0]  tx_eop_lane;
  wire         tx_err;
  wire  [1:0]  tx_proto;
  wire  [15:0] tx_decision;
  wire  [1:0]  xtrig_out;
  wire  [3:0]  scan_out;

  trig_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (1'b0),
    .rx_data       (32'h0),
    .rx_k          (4'h0),
    .rx_sop        (1'b0),
    .rx_sop_lane   (2'b00),
    .rx_eop        (1'b0),
    .rx_eop_lane   (2'b00),
    .rx_err        (1'b0),
    .rx_proto      (2'b00),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_k          (tx_k),
    .tx_sop        (tx_sop),
    .tx_sop_lane   (tx_sop_lane),
    .tx_eop        (tx_eop),
    .tx_eop_lane   (tx_eop_lane),
    .tx_err        (tx_err),
    .tx_proto      (tx_proto),
    .tx_decision   (tx_decision),
    .xtrig_in      (2'b00),
    .xtrig_out     (xtrig_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // ============================================================================
  // Bus
  // ============================================================================

  int unsigned transfers   = 0;
  int unsigned max_waits   = 0;
  realtime     bus_free_at = -1.0;

  // A transfer starts at the edge that ends the one before, if there was
  // one. Outputs are read at the falling edge, where they hold what the next
  // rising edge takes.
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error);
    int waits = 0;

    if ($realtime != bus_free_at) @(posedge hclk);
    #(DRIVE);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? wdata : 32'h0;

    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("transfer at %h still waits after %0d hclk cycles", address, MAX_WAITS));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0);
    @(posedge hclk);
    bus_free_at = $realtime;
    transfers++;
    if (waits > max_waits) max_waits = waits;
  endtask

  // ============================================================================
  // Register map
  // ============================================================================

  typedef struct {
    bit [15:0] address;
    bit [31:0] mask;
  } word_t;

  word_t words [$];

  function automatic void add_word(bit [15:0] address, bit [31:0] mask);
    words.push_back('{address, mask});
  endfunction

  function automatic void build_map(int masked);
    for (int k = 0; k < 4; k++) add_word(16'h0040 + 16'(4 * k), 32'hFFFF_FFFF);
    for (int j = 0; j < 2; j++) add_word(16'h0050 + 16'(4 * j), 32'hFFFF_FFFF);
    for (int t = 0; t < 3; t++) add_word(16'h0060 + 16'(4 * t), 32'h0000_FFFF);
    add_word(16'h006C, 32'h0000_000F);
    for (int rule = 0; rule < 64; rule++) add_word(16'h0100 + 16'(4 * rule), 32'h9FFF_FFFF);
    for (int r = 0; r < 12; r++) begin
      add_word(16'h0200 + 16'(16 * r), 32'hFFFF_FFFF);
      add_word(16'h0204 + 16'(16 * r), 32'hFFFF_FFFF);
      add_word(16'h0208 + 16'(16 * r), 32'h0000_0007);
    end
    for (int m = 0; m < masked; m++)
      for (int d = 0; d < 8; d++) add_word(16'h0400 + 16'(64 * m + 4 * d), 32'hFFFF_FFFF);
    for (int c = 0; c < 2; c++) begin
      for (int d = 0; d < 8; d++) add_word(16'h0800 + 16'(64 * c + 4 * d), 32'hFFFF_FFFF);
      add_word(16'h0820 + 16'(64 * c), 32'h0000_FFFF);
    end
  endfunction

  // ============================================================================
  // Checked accesses
  // ============================================================================

  int        gate_of_address [bit [15:0]];
  bit [15:0] address_of_gate [int];
  bit [31:0] written         [bit [15:0]];

  // A write opens the gate of its own word and no other. The first write to
  // an address learns its gate, and every later one must agree.
  task automatic write_word(bit [15:0] address, bit [31:0] data);
    int unsigned pulses_at_start = pulses;
    bit [31:0]   unused;
    bit          error;

    transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h ended with ERROR", data, address));
    else written[address] = data;
    if (pulses - pulses_at_start != 1) begin
      fail($sformatf("write of %h to %h opened %0d word gates", data, address, pulses - pulses_at_start));
      return;
    end

    if (gate_of_address.exists(address) && gate_of_address[address] != pulsed_gate)
      fail($sformatf("write to %h opened %s, where an earlier write opened %s",
                     address, gate_names[pulsed_gate], gate_names[gate_of_address[address]]));
    else if (address_of_gate.exists(pulsed_gate) && address_of_gate[pulsed_gate] != address)
      fail($sformatf("write to %h opened %s, the gate of %h", address, gate_names[pulsed_gate],
                     address_of_gate[pulsed_gate]));
    gate_of_address[address]     = pulsed_gate;
    address_of_gate[pulsed_gate] = address;
  endtask

  // Writes to CTRL, or to a configuration word while armed, open no gate
  task automatic write_other(bit [15:0] address, bit [31:0] data, bit refused);
    int unsigned pulses_at_start = pulses;
    bit [31:0]   unused;
    bit          error;

    transfer(1'b1, address, data, unused, error);
    if (error != refused)
      fail($sformatf("write of %h to %h ended with %s", data, address, error ? "ERROR" : "OKAY"));
    if (pulses != pulses_at_start)
      fail($sformatf("write of %h to %h opened %0d word gates", data, address, pulses - pulses_at_start));
  endtask

  task automatic read_word(bit [15:0] address, output bit [31:0] data);
    int unsigned pulses_at_start = pulses;
    bit          error;

    transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of %h ended with ERROR", address));
    if (pulses != pulses_at_start)
      fail($sformatf("read of %h opened %0d word gates", address, pulses - pulses_at_start));
  endtask

  task automatic check_word(word_t word);
    bit [31:0] value;
    bit [31:0] expected;

    read_word(word.address, value);
    expected = written[word.address] & word.mask;
    if (value !== expected)
      fail($sformatf("word %h reads %h after a write of %h (expected %h)", word.address, value,
                     written[word.address], expected));
  endtask

  task automatic shuffle_words();
    for (int i = words.size() - 1; i > 0; i--) begin
      int    j    = $urandom_range(i);
      word_t temp = words[i];
      words[i] = words[j];
      words[j] = temp;
    end
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none
  end

  initial begin
    bit [31:0] value;
    int        masked;
    bit [31:0] data [bit [15:0]];

    // Power-up
    #0.5;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #(249.5);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    checking = 1;

    read_word(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    read_word(ADDR_REVISION, value);
    masked = value[15:8];
    if (masked < 12 || masked > 16) begin
      fail($sformatf("REVISION reads %h, with %0d masked comparators", value, masked));
      masked = 16;
    end
    build_map(masked);
    if (gate_names.size() != words.size())
      fail($sformatf("%0d word gates in the design for %0d configuration words",
                     gate_names.size(), words.size()));
    if (latch_words != 0 && latch_words != words.size())
      fail($sformatf("%0d word wrappers in the design for %0d configuration words",
                     latch_words, words.size()));
    if (latch_words == 0)
      $display("note: no word wrapper in this build, so latch outputs are judged by read-back alone");

    // Every word with random data, then with the complement, so that every
    // latch bit changes, and all read back
    shuffle_words();
    foreach (words[i]) begin
      data[words[i].address] = $urandom;
      write_word(words[i].address, data[words[i].address]);
    end

    shuffle_words();
    foreach (words[i]) write_word(words[i].address, ~data[words[i].address]);
    foreach (words[i]) check_word(words[i]);

    if (gate_of_address.num() != words.size() || address_of_gate.num() != words.size())
      fail($sformatf("%0d words written reached %0d distinct gates", gate_of_address.num(),
                     address_of_gate.num()));

    // Refused while armed
    write_other(ADDR_CTRL, 32'h0000_0003, 1'b0);
    write_other(MASK_14_VALUE, 32'h5A5A_A5A5, 1'b1);
    write_other(16'h0100, 32'h8000_0001, 1'b1);
    write_other(ADDR_CTRL, 32'h0000_0002, 1'b0);
    check_word('{MASK_14_VALUE, 32'hFFFF_FFFF});
    check_word('{16'h0100, 32'h9FFF_FFFF});

    repeat (4) @(posedge core_clk);
    checking = 0;
    $display("configuration words %0d, gates %0d, wrappers %0d, transfers %0d, gate pulses %0d, wait states up to %0d",
             words.size(), gate_names.size(), latch_words, transfers, pulses, max_waits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
