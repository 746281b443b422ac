// ============================================================================
// dq_revision.sv: metal-programmable revision field
// ============================================================================

module dq_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell, and its net is joined to
  // the one that gives REVISION. A new revision then moves the nets from
  // one cell to the other in metal alone.
  for (genvar n = 0; n < 8; n++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    if (REVISION[n]) begin : g_high
      assign revision[n] = high;
    end else begin : g_low
      assign revision[n] = low;
    end
  end

endmodule
