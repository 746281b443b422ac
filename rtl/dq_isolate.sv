// ============================================================================
// dq_isolate.sv: operand isolation of input buses at the block's edge
// ============================================================================

// Each bit of an input bus passes through an AND gate with the enable of
// the register that takes it. Issue and the LSU drive these pins in every
// cycle, transfer or not, so without the gates every such cycle would
// charge the long wires from the pins to the registers. The layout places
// each gate beside its pin's buffer (Wakefield-DQ Specification, section
// 10.2). The register ignores its input while the enable is low, so the
// gate does not change what the block does.
module dq_isolate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] isolated
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data[i]),
      .B (enable),
      .Y (isolated[i])
    );
  end

endmodule
