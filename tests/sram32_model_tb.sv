// ==============================================================================
// sram32_model_tb.sv    Random port traffic for the 32x256 SRAM model
// ==============================================================================

`timescale 1ns/1ps

module sram32_model_tb;

  localparam real PERIOD      = 13.333;
  localparam real SAMPLE_LEAD = 0.1;
  localparam int  HOLD_STEPS  = 13;
  localparam int  PARK_STEPS  = 4;
  localparam int  POOL_SIZE   = 16;

  // ============================================================================
  // Memory
  // ============================================================================

  logic        clk0   = 1'b0;
  logic        csb0   = 1'b1;
  logic        web0   = 1'b1;
  logic  [3:0] wmask0 = 4'h0;
  logic  [7:0] addr0  = 8'h00;
  logic [31:0] din0   = 32'h0;
  logic        clk1   = 1'b0;
  logic        csb1   = 1'b1;
  logic  [7:0] addr1  = 8'h00;
  wire  [31:0] dout0;
  wire  [31:0] dout1;

  // The kit's model prints every access unless told otherwise
`ifdef SRAM32_KIT_MODEL
  sky130_sram_1kbyte_1rw1r_32x256_8 #(.VERBOSE(0)) memory (
`else
  sky130_sram_1kbyte_1rw1r_32x256_8 memory (
`endif
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // ============================================================================
  // Stimulus
  // ============================================================================

  // Most accesses go to a small pool of words, so that reads find written
  // lanes next to unwritten ones.
  logic [7:0] pool [POOL_SIZE];

  function automatic logic [7:0] pick_address();
    if ($urandom_range(0, 7) == 0) return 8'($urandom);
    return pool[$urandom_range(0, POOL_SIZE - 1)];
  endfunction

  // Scheduler state, in steps (falling edges of core_clk)
  int port0_rise = -10;
  int port1_rise = -10;
  int port0_fall = 0;
  int port1_fall = 0;
  bit park_due   = 1'b0;
  int park_step  = 0;
  bit write_open = 1'b0;
  bit lookup_open    = 1'b0;
  bit port1_selected = 1'b0;
  int lookup_step    = 0;
  int hold_start     = 0;
  int hold_end       = 0;

  int reads    = 0;
  int writes   = 0;
  int lookups  = 0;
  int parks0   = 0;
  int parks1   = 0;
  int holds    = 0;

  bit rise0;
  bit rise1;

  // Every pin a port does not register at this step carries junk, so that a
  // model reading its pins after the rise shows.
  task automatic scramble(input int port);
    if (port == 0) begin
      csb0   = 1'($urandom);
      web0   = 1'($urandom);
      wmask0 = 4'($urandom);
      addr0  = 8'($urandom);
      din0   = $urandom;
    end else begin
      csb1  = 1'($urandom);
      addr1 = 8'($urandom);
    end
  endtask

  task automatic drive_port0(input bit select, input bit write);
    csb0   = !select;
    web0   = !write;
    wmask0 = 4'($urandom);
    addr0  = pick_address();
    din0   = $urandom;
    rise0  = 1'b1;
  endtask

  task automatic drive_port1(input bit select);
    csb1  = !select;
    addr1 = pick_address();
    rise1 = 1'b1;
  endtask

  // Reset hold on both ports: a port already high from the step before
  // stays high, the others rise with the select off
  task automatic start_hold(input int step);
    hold_start = step;
    hold_end   = step + HOLD_STEPS;
    holds++;
    if (port0_fall == step) port0_fall = hold_end;
    else begin
      drive_port0(1'b0, 1'b0);
      port0_fall = hold_end;
    end
    if (port1_fall == step) port1_fall = hold_end;
    else begin
      drive_port1(1'b0);
      port1_fall = hold_end;
    end
    park_due       = 1'b0;
    lookup_open    = 1'b0;
  endtask

  // Port 0's park decides port 1's step, which decides port 0's access
  task automatic plan_step(input int step);
    bit park_now;
    int draw;

    park_now = park_due && step == park_step;
    if (park_now) write_open = 1'b0;

    // Port 1
    if (step >= port1_rise + 2 && (!lookup_open || step >= lookup_step + 3)) begin
      draw = $urandom_range(0, 99);
      if (draw < 35 && !write_open) begin
        drive_port1(1'b1);
        lookups++;
        lookup_open    = 1'b1;
        lookup_step    = step;
        port1_selected = 1'b1;
      end else if (draw >= 35 && draw < (port1_selected ? 75 : 40)) begin
        drive_port1(1'b0);
        parks1++;
        lookup_open    = 1'b0;
        port1_selected = 1'b0;
      end
    end

    // Port 0
    if (park_now) begin
      drive_port0(1'b0, 1'b0);
      parks0++;
      park_due = 1'b0;
    end else if (!park_due && step >= port0_rise + 2) begin
      draw = $urandom_range(0, 99);
      if (draw < 55) begin
        write_open = !port1_selected && draw < 35;
        drive_port0(1'b1, write_open);
        if (write_open) writes++;
        else            reads++;
        park_due  = 1'b1;
        park_step = step + PARK_STEPS;
      end else if (draw < 60) begin
        drive_port0(1'b0, 1'b0);
        parks0++;
        write_open = 1'b0;
      end
    end
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  int    seed;
  int    steps;
  int    mid_hold;
  string trace_path;
  int    trace;

  initial begin
    if (!$value$plusargs("seed=%d", seed))        seed  = 1;
    if (!$value$plusargs("steps=%d", steps))      steps = 4000;
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "no +trace=FILE given");
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_path);

    void'($urandom(seed));
    foreach (pool[index]) pool[index] = 8'($urandom);
    mid_hold = $urandom_range(steps / 3, 2 * steps / 3);

    for (int step = 1; step <= steps; step++) begin
      #((step - 0.5) * PERIOD - $realtime);
      rise0 = 1'b0;
      rise1 = 1'b0;

      // Power-up and one reset in the middle, each with its park pulses
      if (step == 1 || step == mid_hold) start_hold(step);
      else if (step > hold_start && step <= hold_end) ;
      else if (step == hold_end + 1) begin
        drive_port0(1'b0, 1'b0);
        drive_port1(1'b0);
        write_open     = 1'b0;
        port1_selected = 1'b0;
      end else plan_step(step);

      if (!rise0) scramble(0);
      if (!rise1) scramble(1);

      // Sample just ahead of the step's edges
      #(step * PERIOD - SAMPLE_LEAD - $realtime);
      $fdisplay(trace, "%0d 0 %b", step, dout0);
      $fdisplay(trace, "%0d 1 %b", step, dout1);

      #(SAMPLE_LEAD);
      if (clk0 && port0_fall == step) clk0 = 1'b0;
      if (clk1 && port1_fall == step) clk1 = 1'b0;
      if (rise0 && !clk0) begin
        clk0       = 1'b1;
        port0_rise = step;
        if (port0_fall < step) port0_fall = step + 1;
      end
      if (rise1 && !clk1) begin
        clk1       = 1'b1;
        port1_rise = step;
        if (port1_fall < step) port1_fall = step + 1;
      end
    end

    $fclose(trace);
    $display("SRAM32 MODEL RUN DONE steps %0d reads %0d writes %0d lookups %0d parks %0d %0d holds %0d",
             steps, reads, writes, lookups, parks0, parks1, holds);
    $finish;
  end

endmodule
