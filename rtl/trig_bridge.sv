// ==============================================================================
// trig_bridge.sv    Four-phase handshake between hclk and core_clk
// ==============================================================================

// hresetn serves as both an asynchronous and a synchronous reset here, and
// the core reset is also sampled as data on hclk.
// verilator lint_off SYNCASYNCNET
module trig_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_pending,
  input  logic [15:2] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic        core_in_reset,
  input  logic        core_clk,
  input  logic        core_rst_async_n,
  output logic        core_request,
  output logic [15:2] core_addr,
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        ack_seen;
  logic        core_ready;
  logic        idle;
  logic        load;
  logic [15:2] payload_addr;
  logic        payload_write;
  logic [31:0] payload_wdata;
  logic        request_seen;
  logic        busy;
  logic        acknowledge;

  // Minimum reset length
  //
  // hresetn clears the request at its first hclk edge. The core samples the
  // payload at most three core edges (40 ns) after the request falls: two
  // synchronizer edges and the capture edge of the register file. The
  // acknowledge view stays busy through the reset and two hclk edges after
  // it, so with hresetn low for 160 ns no payload is loaded until 180 ns after
  // the request fell, well after the last core sample.
  //
  // core_rst_n low for 160 ns puts the hclk view of the core reset into
  // reset within three hclk edges (60 ns), and the request stays low from
  // then until the view sees the core out of reset, two hclk edges after it
  // leaves. The core therefore restarts with the request low and never
  // repeats a transfer whose payload the hclk side may already be changing.

  // ----------------------------------------------------------------------------
  // hclk side
  // ----------------------------------------------------------------------------

  // Reset to busy, so that the first transfer after hresetn waits until the
  // core's acknowledge is seen low.
  trig_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // Not reset by hresetn, so the view is true in the first cycle after it.
  trig_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_async_n),
    .q     (core_ready)
  );

  assign core_in_reset = ~core_ready;
  assign idle          = ~request & ~ack_seen;
  assign load          = host_pending & idle & core_ready;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // payload, no reset
  always_ff @(posedge hclk) begin
    if (load) begin
      payload_addr  <= host_addr;
      payload_write <= host_write;
      payload_wdata <= host_wdata;
    end
  end

  assign host_done  = host_pending & (core_in_reset | (request & ack_seen));
  assign host_error = core_in_reset | core_error;
  assign host_rdata = core_rdata;

  // ----------------------------------------------------------------------------
  // core_clk side
  // ----------------------------------------------------------------------------

  trig_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_async_n),
    .d     (request),
    .q     (request_seen)
  );

  assign core_request = request_seen & ~acknowledge & ~busy;
  assign core_addr    = payload_addr;
  assign core_write   = payload_write;
  assign core_wdata   = payload_wdata;

  always_ff @(posedge core_clk or negedge core_rst_async_n) begin
    if (!core_rst_async_n) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_request) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end
      if (core_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
// verilator lint_on SYNCASYNCNET
