// ==============================================================================
// trig_cmp_bank.sv    Comparator bank and hit register H
// ==============================================================================

module trig_cmp_bank
  import trig_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         test_enable,
  input  logic         cfg_write,
  input  logic [15:2]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         win_token,
  input  logic         win_taken,
  input  logic         win_incomplete,
  input  logic         win_error,
  input  logic         win_kchar,
  input  logic [1:0]   win_proto,
  input  logic [31:0]  win_desc,
  input  logic [127:0] win_header,
  input  logic [19:0]  win_present,
  output logic         hit_token,
  output logic         hit_taken,
  output logic         hit_incomplete,
  output logic [35:0]  hits
);

  logic [SLOT_SPARE-1:0] slot_hit;
  logic [31:0]           mask_rdata  [NUM_MASK_CMP];
  logic [31:0]           range_rdata [NUM_RANGE_CMP];
  logic [31:0]           type_rdata;

  // ----------------------------------------------------------------------------
  // Masked comparators, slots 0 to 15
  // ----------------------------------------------------------------------------

  for (genvar m = 0; m < NUM_MASK_CMP; m++) begin : g_mask
    trig_mask_cmp #(
      .BASE_ADDR (A_MASK_CMP + 16'(64 * m))
    ) u_mask_cmp (
      .clk            (clk),
      .test_enable    (test_enable),
      .cfg_write      (cfg_write),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .cfg_rdata      (mask_rdata[m]),
      .header         (win_header),
      .header_present (win_present[19:4]),
      .hit            (slot_hit[SLOT_MASK + m])
    );
  end

  for (genvar m = NUM_MASK_CMP; m < SLOT_RANGE - SLOT_MASK; m++) begin : g_mask_unused
    assign slot_hit[SLOT_MASK + m] = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Range comparators, slots 16 to 27
  // ----------------------------------------------------------------------------

  for (genvar r = 0; r < NUM_RANGE_CMP; r++) begin : g_range
    trig_range_cmp #(
      .BASE_ADDR (A_RANGE + 16'(16 * r))
    ) u_range_cmp (
      .clk         (clk),
      .test_enable (test_enable),
      .cfg_write   (cfg_write),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .cfg_rdata   (range_rdata[r]),
      .desc        (win_desc),
      .header      (win_header),
      .present     (win_present),
      .hit         (slot_hit[SLOT_RANGE + r])
    );
  end

  // ----------------------------------------------------------------------------
  // Type, protocol, error and K hits, slots 28 to 33
  // ----------------------------------------------------------------------------

  trig_type_hit u_type_hit (
    .clk          (clk),
    .test_enable  (test_enable),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[15:0]),
    .cfg_rdata    (type_rdata),
    .type_byte    (win_desc[7:0]),
    .type_present (win_present[0]),
    .proto        (win_proto),
    .error        (win_error),
    .kchar        (win_kchar),
    .hits         (slot_hit[SLOT_TYPE +: 6])
  );

  // ----------------------------------------------------------------------------
  // Read back
  // ----------------------------------------------------------------------------

  always_comb begin
    cfg_rdata = type_rdata;
    for (int m = 0; m < NUM_MASK_CMP; m++) begin
      cfg_rdata = cfg_rdata | mask_rdata[m];
    end
    for (int r = 0; r < NUM_RANGE_CMP; r++) begin
      cfg_rdata = cfg_rdata | range_rdata[r];
    end
  end

  // ----------------------------------------------------------------------------
  // Hit register H
  // ----------------------------------------------------------------------------

  // H drives the SRAM address pins, so it takes the synchronous reset and
  // never changes inside the macro's sampling window.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hit_token            <= 1'b0;
      hit_taken            <= 1'b0;
      hit_incomplete       <= 1'b0;
      hits[SLOT_SPARE-1:0] <= '0;
    end else begin
      hit_token            <= win_token;
      hit_taken            <= win_taken;
      hit_incomplete       <= win_taken & win_incomplete;
      hits[SLOT_SPARE-1:0] <= win_taken ? slot_hit : '0;
    end
  end

  // spare inputs of rev B
  assign hits[NUM_HITS-1:SLOT_SPARE] = '0;

endmodule
