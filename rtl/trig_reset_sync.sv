// ==============================================================================
// trig_reset_sync.sv    Reset synchronizers, asynchronous and synchronous assertion
// ==============================================================================

module trig_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Both edges pass two flops, so flops that drive SRAM pins and clock-gate
  // enables are reset synchronously and never change inside a sampling window.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  // tester drives the reset pin directly
  assign rst_async_n = scan_mode ? rst_in_n : async_stage2;
  assign rst_sync_n  = scan_mode ? rst_in_n : sync_stage2;

endmodule
