// ==============================================================================
// trig_range_cmp.sv    Range comparator on one selected window dword
// ==============================================================================

module trig_range_cmp
  import trig_pkg::*;
#(
  parameter logic [15:0] BASE_ADDR = A_RANGE
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         cfg_write,
  input  logic [15:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic [31:0]  desc,
  input  logic [127:0] header,
  input  logic [19:0]  present,
  output logic         hit
);

  // ----------------------------------------------------------------------------
  // Configuration words
  // ----------------------------------------------------------------------------

  logic [31:0] low;
  logic [31:0] high;
  logic [2:0]  select;

  trig_cfg_word #(
    .WIDTH (32)
  ) u_low (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (cfg_write & (cfg_addr == BASE_ADDR[15:2])),
    .wdata        (cfg_wdata),
    .q            (low)
  );

  trig_cfg_word #(
    .WIDTH (32)
  ) u_high (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (cfg_write & (cfg_addr == BASE_ADDR[15:2] + 14'd1)),
    .wdata        (cfg_wdata),
    .q            (high)
  );

  trig_cfg_word #(
    .WIDTH (3)
  ) u_select (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (cfg_write & (cfg_addr == BASE_ADDR[15:2] + 14'd2)),
    .wdata        (cfg_wdata[2:0]),
    .q            (select)
  );

  // ----------------------------------------------------------------------------
  // Read back
  // ----------------------------------------------------------------------------

  always_comb begin
    cfg_rdata = '0;
    if (cfg_addr[15:4] == BASE_ADDR[15:4]) begin
      case (cfg_addr[3:2])
        2'd0:    cfg_rdata = low;
        2'd1:    cfg_rdata = high;
        2'd2:    cfg_rdata = {29'b0, select};
        default: cfg_rdata = '0;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Hit
  // ----------------------------------------------------------------------------

  logic [31:0] dword;
  logic        dword_present;

  always_comb begin
    case (select)
      3'd0:    dword = header[31:0];
      3'd1:    dword = header[63:32];
      3'd2:    dword = header[95:64];
      3'd3:    dword = header[127:96];
      default: dword = desc;
    endcase
  end

  always_comb begin
    case (select)
      3'd0:    dword_present = &present[7:4];
      3'd1:    dword_present = &present[11:8];
      3'd2:    dword_present = &present[15:12];
      3'd3:    dword_present = &present[19:16];
      3'd4:    dword_present = &present[3:0];
      default: dword_present = 1'b0;
    endcase
  end

  // Magnitude compares are built as five-level trees. Synthesis for area
  // otherwise chains them bit by bit, which missed the cycle at the slow
  // corner behind the 128-bit window fan-out.
  logic above_low;
  logic below_high;

  assign above_low  = ~less_than(dword, low);
  assign below_high = ~less_than(high, dword);
  assign hit        = dword_present & above_low & below_high;

  function automatic logic less_than(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    for (int i = 0; i < 32; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        less[i]  = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

endmodule
