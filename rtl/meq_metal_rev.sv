// ----------------------------------------------------------------------------
// meq_metal_rev.sv    Metal-programmable revision field of the ID register
// ----------------------------------------------------------------------------

// Each bit of the revision has a kept tie cell of each polarity beside it. The base wires every bit to its
// low tie, so the field reads 0; a metal-only revision moves a bit's wire to its high tie to set it to 1,
// and back again, without a new cell. Both ties stay in the netlist and the layout through every step.
module meq_metal_rev (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high[i]));
    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L (low[i]));
  end

  assign revision = low;

endmodule
