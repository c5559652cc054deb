// ==============================================================================
// trig_ahb_slave.sv    AHB-Lite slave, word access only
// ==============================================================================

module trig_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        host_pending,
  output logic [15:2] host_addr,
  output logic        host_write,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        core_in_reset
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic accept;
  logic legal;

  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal  = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'b00);

  // ----------------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (accept) begin
      host_addr  <= ahb_haddr[15:2];
      host_write <= ahb_hwrite;
    end
  end

  // ----------------------------------------------------------------------------
  // Data phase
  // ----------------------------------------------------------------------------

  // hresetn is released on hclk and used as a synchronous reset, so a transfer
  // in the first cycle after it rises is accepted.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      host_pending  <= 1'b0;
    end else if (host_pending) begin
      if (host_done) begin
        ahb_hreadyout <= ~host_error;
        ahb_hresp     <= host_error;
        host_pending  <= 1'b0;
      end
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (accept && (!legal || core_in_reset)) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (accept) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      host_pending  <= 1'b1;
    end else begin
      ahb_hresp     <= 1'b0;
    end
  end

  // read data, no reset
  always_ff @(posedge hclk) begin
    if (host_pending && host_done && !host_error && !host_write) begin
      ahb_hrdata <= host_rdata;
    end
  end

endmodule
