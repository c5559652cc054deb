// ==============================================================================
// trig_sram_model_tb.sv    Unit testbench of the SRAM model's port rules
// ==============================================================================

`timescale 1ns/1ps

module trig_sram_model_tb;

  localparam real PERIOD = 13.333;

  // ============================================================================
  // Models
  // ============================================================================

  // Pins start unknown, as in a run from a random state
  logic       clk0;
  logic       csb0;
  logic       web0;
  logic [0:0] wmask0;
  logic [9:0] addr0;
  logic [7:0] din0;
  logic       clk1;
  logic       csb1;
  logic [9:0] addr1;
  wire  [7:0] model_dout0;
  wire  [7:0] model_dout1;
  wire  [7:0] reference_dout0;
  wire  [7:0] reference_dout1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (model_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (model_dout1)
  );

  // The kit's own model under another name, built from the PDK at run time
  sram_kit_reference #(.VERBOSE(0)) reference (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (reference_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (reference_dout1)
  );

  // ============================================================================
  // Checks of the read data
  // ============================================================================

  int errors = 0;
  int reads  = 0;

  task automatic fail(input string message);
    errors++;
    $error("unit check: %s at %0.3f ns", message, $realtime);
  endtask

  // Every change of either model's outputs, unknown bits included
  always @(model_dout0 or reference_dout0) begin
    #0.001;
    if (model_dout0 !== reference_dout0)
      fail($sformatf("dout0 %b, kit model %b", model_dout0, reference_dout0));
  end

  always @(model_dout1 or reference_dout1) begin
    #0.001;
    if (model_dout1 !== reference_dout1)
      fail($sformatf("dout1 %b, kit model %b", model_dout1, reference_dout1));
  end

  // Unknown from 1 ns after the rise, the word from 3 ns after the fall
  task automatic expect_read(input int port, input real step, input logic [7:0] expected);
    fork
      begin
        #(step * PERIOD + 1.5 - $realtime);
        if ((port == 0 ? model_dout0 : model_dout1) !== 8'bx)
          fail($sformatf("port %0d output not unknown after the rise at step %0.1f", port, step));
        #((step + 1.0) * PERIOD + 2.5 - $realtime);
        if ((port == 0 ? model_dout0 : model_dout1) === expected)
          fail($sformatf("port %0d output already driven before the read delay at step %0.1f", port, step));
        #((step + 1.0) * PERIOD + 3.5 - $realtime);
        if ((port == 0 ? model_dout0 : model_dout1) !== expected)
          fail($sformatf("port %0d read %b at step %0.1f, expected %b", port,
                         port == 0 ? model_dout0 : model_dout1, step, expected));
        reads++;
      end
    join_none
  endtask

  // ============================================================================
  // Drivers
  // ============================================================================

  // A step n is the falling edge of core_clk at n periods. Inputs change half
  // a period ahead of the rise, on a rising edge of core_clk.
  task automatic pulse(input int port, input real step, input bit select, input bit write = 1'b0,
                       input int address = 0, input int data = 0, input bit mask = 1'b1,
                       input real width = 1.0);
    fork
      begin
        #((step - 0.5) * PERIOD - $realtime);
        if (port == 0) begin
          csb0   = !select;
          web0   = !write;
          wmask0 = mask;
          addr0  = address;
          din0   = data;
        end else begin
          csb1  = !select;
          addr1 = address;
        end
        #(step * PERIOD - $realtime);
        if (port == 0) clk0 = 1'b1;
        else           clk1 = 1'b1;
        #((step + width) * PERIOD - $realtime);
        if (port == 0) clk0 = 1'b0;
        else           clk1 = 1'b0;
      end
    join_none
  endtask

  task automatic access(input real step, input bit write, input int address, input int data = 0,
                        input bit mask = 1'b1);
    pulse(0, step, 1'b1, write, address, data, mask);
    pulse(0, step + 3.0, 1'b0, 1'b0, address);
  endtask

  task automatic lookup(input real step, input int address);
    pulse(1, step, 1'b1, 1'b0, address);
  endtask

  // Reset holds the clock high from any time and releases it on a step
  task automatic hold(input int port, input realtime start, input real release_step);
    fork
      begin
        #(start - $realtime);
        if (port == 0) begin
          csb0 = 1'b1;
          clk0 = 1'b1;
        end else begin
          csb1 = 1'b1;
          clk1 = 1'b1;
        end
        #(release_step * PERIOD - $realtime);
        if (port == 0) clk0 = 1'b0;
        else           clk1 = 1'b0;
      end
    join_none
  endtask

  task automatic glitch(input int port, input realtime rise, input realtime fall, input bit select);
    fork
      begin
        #(rise - 0.3 - $realtime);
        if (port == 0) begin
          csb0  = !select;
          web0  = 1'b0;
          addr0 = 10'h155;
          din0  = 8'h99;
        end else begin
          csb1  = !select;
          addr1 = 10'h2aa;
        end
        #(0.3);
        if (port == 0) clk0 = 1'b1;
        else           clk1 = 1'b1;
        #(fall - rise);
        if (port == 0) clk0 = 1'b0;
        else           clk1 = 1'b0;
      end
    join_none
  endtask

  // Power-up: pulses of any width and phase, then the reset hold
  task automatic power_up();
    glitch(1, 3.1, 5.0, 1'b1);
    glitch(0, 7.2, 9.9, 1'b1);
    glitch(0, 10.5, 10.8, 1'b0);
    hold(0, 12.4, 20.0);
    hold(1, 30.1, 20.0);
    pulse(0, 21.0, 1'b0);
    pulse(1, 21.0, 1'b0);
  endtask

  // ============================================================================
  // Sequences
  // ============================================================================

  // Writes while port 1 is parked, lookups three periods apart, reads while
  // port 1 stays selected, a park and a write on the same edge, and a reset
  // that meets port 0 before its park and port 1 inside a lookup pulse
  task automatic legal();
    power_up();

    access(23.0, 1'b1, 10'h010, 8'h5a);
    access(28.0, 1'b1, 10'h011, 8'ha5);
    access(33.0, 1'b1, 10'h010, 8'hff, 1'b0);
    access(38.0, 1'b1, 10'h3ff, 8'h3c);

    lookup(41.0, 10'h3ff);
    expect_read(1, 41.0, 8'h3c);
    lookup(44.0, 10'h010);
    expect_read(1, 44.0, 8'h5a);
    access(45.0, 1'b0, 10'h011);
    expect_read(0, 45.0, 8'ha5);
    lookup(47.0, 10'h011);
    expect_read(1, 47.0, 8'ha5);
    lookup(52.0, 10'h010);
    expect_read(1, 52.0, 8'h5a);
    pulse(1, 55.0, 1'b0);

    access(55.0, 1'b1, 10'h020, 8'h11);
    lookup(60.0, 10'h020);
    expect_read(1, 60.0, 8'h11);

    pulse(0, 63.0, 1'b1, 1'b0, 10'h3ff);
    expect_read(0, 63.0, 8'h3c);
    pulse(1, 64.0, 1'b1, 1'b0, 10'h011, .width(16.0));
    hold(0, 64.4 * PERIOD, 80.0);
    pulse(0, 81.0, 1'b0);
    pulse(1, 81.0, 1'b0);

    lookup(83.0, 10'h011);
    expect_read(1, 83.0, 8'ha5);
    access(84.0, 1'b0, 10'h020);
    expect_read(0, 84.0, 8'h11);
    lookup(86.0, 10'h3ff);
    expect_read(1, 86.0, 8'h3c);
    pulse(1, 89.0, 1'b0);
    access(91.0, 1'b1, 10'h010, 8'h77);
    lookup(96.0, 10'h010);
    expect_read(1, 96.0, 8'h77);
  endtask

  // Each breaks one rule once, after a clean power-up
  task automatic illegal(input string name);
    power_up();
    case (name)
      "clock-grid":            pulse(1, 24.5, 1'b0);
      "pulse-width":           pulse(1, 24.0, 1'b0, .width(0.5));
      "reset-hold": begin
                               hold(1, 24.3 * PERIOD, 30.0);
                               pulse(1, 31.0, 1'b0);
      end
      "reset-park.late": begin
                               hold(1, 24.3 * PERIOD, 40.0);
                               pulse(1, 42.0, 1'b0);
      end
      "reset-park.selected": begin
                               hold(1, 24.3 * PERIOD, 40.0);
                               lookup(41.0, 10'h001);
      end
      "port0-park.late": begin
                               pulse(0, 24.0, 1'b1, 1'b1, 10'h001, 8'h01);
                               pulse(0, 28.0, 1'b0);
      end
      "port0-park.early": begin
                               pulse(0, 24.0, 1'b1, 1'b0, 10'h001);
                               pulse(0, 26.0, 1'b0);
      end
      "port0-park.selected":   begin
                               pulse(0, 24.0, 1'b1, 1'b0, 10'h001);
                               access(27.0, 1'b0, 10'h002);
      end
      "port1-spacing": begin
                               lookup(24.0, 10'h001);
                               lookup(26.0, 10'h002);
                               pulse(1, 29.0, 1'b0);
      end
      "write-meets-lookup": begin
                               lookup(24.0, 10'h001);
                               access(27.0, 1'b1, 10'h001, 8'h42);
      end
      "lookup-meets-write": begin
                               pulse(0, 24.0, 1'b1, 1'b1, 10'h001, 8'h42);
                               lookup(25.0, 10'h001);
                               pulse(0, 27.0, 1'b0);
      end
      default:                 fail({"unknown case ", name});
    endcase
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "legal";
    if (case_name == "legal") legal();
    else                      illegal(case_name);

    #(110.0 * PERIOD);
    if (case_name == "legal" && reads != 11)
      fail($sformatf("%0d of 11 reads checked", reads));
    if (errors == 0) $display("UNIT CASE %s DONE", case_name);
    else             $display("UNIT CASE %s FAIL: %0d errors", case_name, errors);
    $finish;
  end

endmodule
