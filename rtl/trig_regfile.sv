// ==============================================================================
// trig_regfile.sv    Register access on core_clk, configuration bus
// ==============================================================================

module trig_regfile
  import trig_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       request,
  input  logic [15:2]                request_addr,
  input  logic                       request_write,
  input  logic [31:0]                request_wdata,
  output logic                       done,
  output logic                       error,
  output logic [31:0]                rdata,
  output logic                       cfg_write,
  output logic [15:2]                cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [31:0]                cmp_rdata,
  input  logic [31:0]                seq_rdata,
  input  logic                       armed,
  output logic [NUM_GROUPS-1:0]      sram_select,
  output logic                       sram_write,
  input  logic [NUM_GROUPS-1:0][7:0] sram_rdata
);

  logic                  write_op;
  logic                  decode;
  logic                  sram_wait;
  logic                  sram_read;
  logic [NUM_GROUPS-1:0] window_select;
  logic                  in_window;
  logic                  refused;
  logic                  register_read;
  logic                  finish;
  logic [31:0]           local_rdata;
  logic [7:0]            entry_rdata;
  logic [7:0]            metal_revision;

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  // These flops drive SRAM pins and clock-gate enables, hence the synchronous
  // reset. The address is held until the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      write_op  <= 1'b0;
    end else if (request) begin
      cfg_addr  <= request_addr;
      cfg_wdata <= request_wdata;
      write_op  <= request_write;
    end
  end

  assign sram_write = write_op;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_window
    assign window_select[g] = cfg_addr[15:12] == A_SRAM[15:12] + 4'(g);
  end

  trig_metal_revision #(
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .value (metal_revision)
  );

  assign in_window     = |window_select;
  assign refused       = write_op & armed & (cfg_addr != A_CTRL[15:2]);
  assign register_read = decode & ~write_op & ~in_window;

  always_comb begin
    local_rdata = '0;
    if (cfg_addr == A_ID[15:2]) begin
      local_rdata = ID_VALUE;
    end
    if (cfg_addr == A_REVISION[15:2]) begin
      local_rdata = {metal_revision, 8'(NUM_RANGE_CMP), 8'(NUM_MASK_CMP), REVISION_CODE};
    end
  end

  // ----------------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------------

  // A register read ends one edge after the request, a register write two, an
  // SRAM write two and an SRAM read four. The port 0 clock falls one and a half
  // cycles after the select, and its data are registered one and a half cycles
  // after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode      <= 1'b0;
      cfg_write   <= 1'b0;
      sram_select <= '0;
      sram_wait   <= 1'b0;
      sram_read   <= 1'b0;
      done        <= 1'b0;
    end else begin
      decode      <= request;
      cfg_write   <= decode & write_op & ~refused;
      sram_select <= (decode & ~refused) ? window_select : '0;
      sram_wait   <= |sram_select & ~write_op;
      sram_read   <= sram_wait;
      done        <= finish;
    end
  end

  // An SRAM write also pulses cfg_write, which no unit decodes in a window.
  assign finish = (decode & refused) | register_read | cfg_write | sram_read;

  // The registers keep their power-up values until rst_n falls, two edges
  // after the reset pin, so the checks are also off while the top's
  // asynchronously asserted reset is low.
  transfer_alone : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n)
    request |-> !(decode || cfg_write || (|sram_select) || sram_wait || sram_read || done)
  ) else $error("register request while a transfer is in progress");

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  always_comb begin
    entry_rdata = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      entry_rdata = entry_rdata | ({8{window_select[g]}} & sram_rdata[g]);
    end
  end

  // The port 0 read data are timed as a two-cycle path from the port clock's
  // falling edge, so the result may take them only at that second edge.
  sram_read_edge : assert property (
    @(posedge clk) disable iff (!rst_n || !trig_top.rst_async_n)
    sram_read |-> $past(|sram_select, 2) && $stable(entry_rdata)
  ) else $error("port 0 read data taken off their edge or not held");

  // No reset. The result changes only at the end of a transfer, before the
  // bridge raises its acknowledge, and holds while the host side samples it.
  always_ff @(posedge clk) begin
    if (finish) begin
      error <= decode & refused;
    end
    if (register_read) begin
      rdata <= cmp_rdata | seq_rdata | local_rdata;
    end else if (sram_read) begin
      rdata <= {24'd0, entry_rdata};
    end
  end

endmodule
