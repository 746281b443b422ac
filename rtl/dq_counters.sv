// ============================================================================
// dq_counters.sv: per-thread event counters
// ============================================================================

module dq_counters (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic [31:0] count_increment,
  input  logic [3:0]  read_select,
  output logic [31:0] read_value
);

  logic [31:0] count_value [16];
  logic [31:0] increment_q;
  logic        increment_enable;
  logic        increment_clk;
  logic        freeze_q;

  // Events are registered before they are added, because they arrive late
  // in the cycle from the drain decision and the walk.
  assign increment_enable = (|count_increment) | (|increment_q) | ~core_rst_n;

  dq_clock_gate u_gate_increment (
    .clk       (core_clk),
    .enable    (increment_enable),
    .scan_en   (scan_en),
    .gated_clk (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (!core_rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= count_increment;
    end
  end

  // An event reaches its counter in the cycle after it, so the counters are
  // held while the copy of freeze is set in either cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      freeze_q <= 1'b0;
    end else begin
      freeze_q <= freeze;
    end
  end

  // Each counter has its own clock gate, because the counters are idle
  // whenever no thread is deferring. The gate opens during reset so that
  // the synchronous clear takes effect.
  for (genvar n = 0; n < 16; n++) begin : g_counter
    logic [1:0]  increment;
    logic        enable;
    logic        counter_clk;
    logic [31:0] value;

    assign increment = increment_q[2*n +: 2];
    assign enable = ((increment != 2'd0) & ~freeze & ~freeze_q) | ~core_rst_n;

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
