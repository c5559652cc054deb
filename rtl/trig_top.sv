// ==============================================================================
// trig_top.sv    Sabang-TRIG packet filter and trigger engine
// ==============================================================================

module trig_top
  import trig_pkg::*;
(
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_k,
  input  logic        rx_sop,
  input  logic [1:0]  rx_sop_lane,
  input  logic        rx_eop,
  input  logic [1:0]  rx_eop_lane,
  input  logic        rx_err,
  input  logic [1:0]  rx_proto,
  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic [3:0]  tx_k,
  output logic        tx_sop,
  output logic [1:0]  tx_sop_lane,
  output logic        tx_eop,
  output logic [1:0]  tx_eop_lane,
  output logic        tx_err,
  output logic [1:0]  tx_proto,
  output logic [15:0] tx_decision,
  input  logic [1:0]  xtrig_in,
  output logic [1:0]  xtrig_out,
  input  logic        core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // ----------------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------------

  logic                       rst_async_n;
  logic                       rst_sync_n;

  logic [WORD_BITS-1:0]       in_word;
  logic [WORD_BITS-1:0]       dly_word;

  logic                       win_token;
  logic                       win_taken;
  logic                       win_incomplete;
  logic                       win_error;
  logic                       win_kchar;
  logic [1:0]                 win_proto;
  logic [31:0]                win_desc;
  logic [127:0]               win_header;
  logic [19:0]                win_present;

  logic                       hit_token;
  logic                       hit_taken;
  logic                       hit_incomplete;
  logic [NUM_HITS-1:0]        hits;

  logic                       event_token;
  logic                       event_taken;
  logic                       event_incomplete;
  logic                       event_eval;
  logic [NUM_EVENTS-1:0]      events;

  logic [3:0]                 state;
  logic                       armed;
  logic                       dec_token;
  logic [15:0]                decision;

  logic                       cfg_write;
  logic [15:2]                cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [31:0]                cmp_rdata;
  logic [31:0]                seq_rdata;

  logic [NUM_GROUPS-1:0]      sram_select;
  logic                       sram_write;
  logic [NUM_GROUPS-1:0][7:0] sram_rdata;

  logic                       host_pending;
  logic [15:2]                host_addr;
  logic                       host_write;
  logic                       host_done;
  logic                       host_error;
  logic [31:0]                host_rdata;
  logic                       core_in_reset;

  logic                       core_request;
  logic [15:2]                core_addr;
  logic                       core_write;
  logic [31:0]                core_wdata;
  logic                       core_done;
  logic                       core_error;
  logic [31:0]                core_rdata;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  trig_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Stream
  // ----------------------------------------------------------------------------

  trig_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (rst_async_n),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_k        (rx_k),
    .rx_sop      (rx_sop),
    .rx_sop_lane (rx_sop_lane),
    .rx_eop      (rx_eop),
    .rx_eop_lane (rx_eop_lane),
    .rx_err      (rx_err),
    .rx_proto    (rx_proto),
    .in_word     (in_word)
  );

  trig_stream_delay u_stream_delay (
    .clk      (core_clk),
    .rst_n    (rst_async_n),
    .in_word  (in_word),
    .dly_word (dly_word)
  );

  trig_egress u_egress (
    .clk         (core_clk),
    .rst_n       (rst_async_n),
    .dly_word    (dly_word),
    .dec_token   (dec_token),
    .decision    (decision),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_k        (tx_k),
    .tx_sop      (tx_sop),
    .tx_sop_lane (tx_sop_lane),
    .tx_eop      (tx_eop),
    .tx_eop_lane (tx_eop_lane),
    .tx_err      (tx_err),
    .tx_proto    (tx_proto),
    .tx_decision (tx_decision)
  );

  // ----------------------------------------------------------------------------
  // Window and comparators
  // ----------------------------------------------------------------------------

  trig_hdr_extract u_hdr_extract (
    .clk            (core_clk),
    .rst_n          (rst_async_n),
    .in_word        (in_word),
    .win_token      (win_token),
    .win_taken      (win_taken),
    .win_incomplete (win_incomplete),
    .win_error      (win_error),
    .win_kchar      (win_kchar),
    .win_proto      (win_proto),
    .win_desc       (win_desc),
    .win_header     (win_header),
    .win_present    (win_present)
  );

  trig_cmp_bank u_cmp_bank (
    .clk            (core_clk),
    .rst_n          (rst_async_n),
    .rst_sync_n     (rst_sync_n),
    .test_enable    (scan_en),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cmp_rdata),
    .win_token      (win_token),
    .win_taken      (win_taken),
    .win_incomplete (win_incomplete),
    .win_error      (win_error),
    .win_kchar      (win_kchar),
    .win_proto      (win_proto),
    .win_desc       (win_desc),
    .win_header     (win_header),
    .win_present    (win_present),
    .hit_token      (hit_token),
    .hit_taken      (hit_taken),
    .hit_incomplete (hit_incomplete),
    .hits           (hits)
  );

  // ----------------------------------------------------------------------------
  // Combiner and sequencer
  // ----------------------------------------------------------------------------

  trig_combiner u_combiner (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .test_enable      (scan_en),
    .hit_token        (hit_token),
    .hit_taken        (hit_taken),
    .hit_incomplete   (hit_incomplete),
    .hits             (hits),
    .state            (state),
    .armed            (armed),
    .event_token      (event_token),
    .event_taken      (event_taken),
    .event_incomplete (event_incomplete),
    .event_eval       (event_eval),
    .events           (events),
    .port0_select     (sram_select),
    .port0_write      (sram_write),
    .port0_addr       (cfg_addr[11:2]),
    .port0_wdata      (cfg_wdata[7:0]),
    .port0_rdata      (sram_rdata)
  );

  trig_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .rst_port_n       (rst_async_n),
    .test_enable      (scan_en),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (seq_rdata),
    .event_token      (event_token),
    .event_taken      (event_taken),
    .event_incomplete (event_incomplete),
    .event_eval       (event_eval),
    .events           (events),
    .xtrig_in         (xtrig_in),
    .xtrig_out        (xtrig_out),
    .state            (state),
    .armed            (armed),
    .dec_token        (dec_token),
    .decision         (decision)
  );

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------

  trig_regfile u_regfile (
    .clk           (core_clk),
    .rst_n         (rst_sync_n),
    .request       (core_request),
    .request_addr  (core_addr),
    .request_write (core_write),
    .request_wdata (core_wdata),
    .done          (core_done),
    .error         (core_error),
    .rdata         (core_rdata),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cmp_rdata     (cmp_rdata),
    .seq_rdata     (seq_rdata),
    .armed         (armed),
    .sram_select   (sram_select),
    .sram_write    (sram_write),
    .sram_rdata    (sram_rdata)
  );

  trig_bridge u_bridge (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .host_pending     (host_pending),
    .host_addr        (host_addr),
    .host_write       (host_write),
    .host_wdata       (ahb_hwdata),
    .host_done        (host_done),
    .host_error       (host_error),
    .host_rdata       (host_rdata),
    .core_in_reset    (core_in_reset),
    .core_clk         (core_clk),
    .core_rst_async_n (rst_async_n),
    .core_request     (core_request),
    .core_addr        (core_addr),
    .core_write       (core_write),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  trig_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .host_pending  (host_pending),
    .host_addr     (host_addr),
    .host_write    (host_write),
    .host_done     (host_done),
    .host_error    (host_error),
    .host_rdata    (host_rdata),
    .core_in_reset (core_in_reset)
  );

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
