// ==============================================================================
// trig_mask_cmp.sv    Masked comparator over the 128-bit header window
// ==============================================================================

module trig_mask_cmp
  import trig_pkg::*;
#(
  parameter logic [15:0] BASE_ADDR = A_MASK_CMP
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         cfg_write,
  input  logic [15:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic [127:0] header,
  input  logic [15:0]  header_present,
  output logic         hit
);

  // ----------------------------------------------------------------------------
  // Configuration words
  // ----------------------------------------------------------------------------

  // words 0 to 3 hold VALUE dwords 0 to 3, words 4 to 7 MASK dwords 0 to 3
  logic [31:0] word_q [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    localparam logic [15:0] WORD_ADDR = BASE_ADDR + 16'(4 * w);

    trig_cfg_word #(
      .WIDTH (32)
    ) u_word (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (cfg_write & (cfg_addr == WORD_ADDR[15:2])),
      .wdata        (cfg_wdata),
      .q            (word_q[w])
    );
  end

  assign cfg_rdata = (cfg_addr[15:5] == BASE_ADDR[15:5]) ? word_q[cfg_addr[4:2]] : '0;

  // ----------------------------------------------------------------------------
  // Hit
  // ----------------------------------------------------------------------------

  logic [127:0] value;
  logic [127:0] mask;
  logic [127:0] mismatch;
  logic [15:0]  missing;

  assign value    = {word_q[3], word_q[2], word_q[1], word_q[0]};
  assign mask     = {word_q[7], word_q[6], word_q[5], word_q[4]};
  assign mismatch = mask & (header ^ value);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      missing[b] = |mask[8*b +: 8] & ~header_present[b];
    end
  end

  assign hit = ~|mismatch & ~|missing;

endmodule
