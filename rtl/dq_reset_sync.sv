// ============================================================================
// dq_reset_sync.sv: reset synchronizer
// ============================================================================

module dq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // The raw pin is taken as data by a plain synchronizer, because no scan
  // flop of the kit has an asynchronous reset. Assertion therefore also
  // waits two edges, so the clock must run while the pin is low.
  dq_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n)
  );

endmodule
