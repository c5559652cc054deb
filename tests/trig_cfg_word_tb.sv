// ==============================================================================
// trig_cfg_word_tb.sv    Unit testbench of the configuration latches
// ==============================================================================

`timescale 1ns/1ps

module trig_cfg_word_tb;

  localparam real PERIOD = 13.333;

  logic        clk = 0;
  logic        test_enable = 0;
  logic        write_enable = 0;
  logic [31:0] wdata = '0;
  logic [31:0] q;

  trig_cfg_word #(
    .WIDTH (32)
  ) dut (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .wdata        (wdata),
    .q            (q)
  );

  always #(PERIOD / 2) clk = ~clk;

  // One write as the bridge makes it: data set a cycle ahead of the enable
  // and held. In the bad case the data change just after the write edge,
  // which write_data_held must report.
  task automatic write_word(input logic [31:0] value, input bit change_after_edge);
    @(negedge clk);
    wdata = value;
    @(negedge clk);
    write_enable = 1;
    @(posedge clk);
    if (change_after_edge) #1 wdata = ~value;
    @(negedge clk);
    write_enable = 0;
    repeat (2) @(posedge clk);
  endtask

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "legal";
    repeat (2) @(posedge clk);

    case (name)
      "legal": begin
        write_word(32'hA5C3_0F1E, 0);
        if (q !== 32'hA5C3_0F1E) $error("word reads %h after a write of a5c30f1e", q);
        write_word(32'h0000_0001, 0);
        if (q !== 32'h0000_0001) $error("word reads %h after a write of 00000001", q);
        wdata = 32'hFFFF_FFFF;
        repeat (3) @(posedge clk);
        if (q !== 32'h0000_0001) $error("word follows its input without a write: %h", q);
      end
      "changed": begin
        write_word(32'h1234_5678, 1);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase

    $display("UNIT CASE %s DONE", name);
    $finish;
  end

endmodule
