// ============================================================================
// dq_counters.sv: per-thread event counters
// ============================================================================

module dq_counters (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [31:0] count_increment,
  input  logic [3:0]  read_select,
  output logic [31:0] read_value
);

  logic [31:0] count_value [16];

  // Each counter has its own clock gate, because the counters are idle
  // whenever no thread is deferring. The gate opens during reset so that
  // the synchronous clear takes effect.
  for (genvar n = 0; n < 16; n++) begin : g_counter
    logic [1:0]  increment;
    logic        enable;
    logic        counter_clk;
    logic [31:0] value;

    assign increment = count_increment[2*n +: 2];
    assign enable = (increment != 2'd0) | ~core_rst_n;

    dq_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= value + {30'd0, increment};
      end
    end

    assign count_value[n] = value;
  end

  assign read_value = count_value[read_select];

endmodule
