// ==============================================================================
// trig_type_hit.sv    Type, protocol, error and K-character hits
// ==============================================================================

module trig_type_hit
  import trig_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic        cfg_write,
  input  logic [15:2] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [7:0]  type_byte,
  input  logic        type_present,
  input  logic [1:0]  proto,
  input  logic        error,
  input  logic        kchar,
  output logic [5:0]  hits
);

  localparam int NUM_TYPES = 3;

  // ----------------------------------------------------------------------------
  // Configuration words
  // ----------------------------------------------------------------------------

  logic [15:0] type_match [NUM_TYPES];
  logic [3:0]  proto_match;

  for (genvar t = 0; t < NUM_TYPES; t++) begin : g_type
    localparam logic [15:0] WORD_ADDR = A_TYPE_MATCH + 16'(4 * t);

    trig_cfg_word #(
      .WIDTH (16)
    ) u_word (
      .clk          (clk),
      .test_enable  (test_enable),
      .write_enable (cfg_write & (cfg_addr == WORD_ADDR[15:2])),
      .wdata        (cfg_wdata),
      .q            (type_match[t])
    );
  end

  trig_cfg_word #(
    .WIDTH (4)
  ) u_proto (
    .clk          (clk),
    .test_enable  (test_enable),
    .write_enable (cfg_write & (cfg_addr == A_PROTO_MATCH[15:2])),
    .wdata        (cfg_wdata[3:0]),
    .q            (proto_match)
  );

  // ----------------------------------------------------------------------------
  // Read back
  // ----------------------------------------------------------------------------

  always_comb begin
    cfg_rdata = '0;
    for (int t = 0; t < NUM_TYPES; t++) begin
      if (cfg_addr == A_TYPE_MATCH[15:2] + 14'(t)) begin
        cfg_rdata = {16'b0, type_match[t]};
      end
    end
    if (cfg_addr == A_PROTO_MATCH[15:2]) begin
      cfg_rdata = {28'b0, proto_match};
    end
  end

  // ----------------------------------------------------------------------------
  // Hits of slots 28 to 33
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < NUM_TYPES; t++) begin
      hits[t] = type_present & ~|((type_byte ^ type_match[t][7:0]) & type_match[t][15:8]);
    end
    hits[3] = proto_match[proto];
    hits[4] = error;
    hits[5] = kchar;
  end

endmodule
