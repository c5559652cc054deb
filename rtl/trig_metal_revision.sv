// ==============================================================================
// trig_metal_revision.sv    Metal revision field from re-tieable ties
// ==============================================================================

module trig_metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Each bit has a tie cell of its own, which offers both levels, so that a
  // metal-only change can move the bit from LO to HI. Synthesis keeps the
  // instantiated cells and cannot fold the field into a constant.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
