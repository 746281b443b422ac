// ============================================================================
// dq_cdc.sv: fabric and core clock crossing
// ============================================================================

module dq_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [12:0] config_value,
  input  logic        config_written,
  output logic        config_busy,
  output logic        core_running_fab,
  input  logic        snap_request,
  input  logic [3:0]  snap_select,
  output logic        snap_done,
  output logic [31:0] snap_data,

  output logic [3:0]  cfg_thread_enable,
  output logic [7:0]  cfg_yield,
  output logic        cfg_freeze,
  output logic [3:0]  counter_select,
  input  logic [31:0] counter_value
);

  // The core copy starts with every thread disabled, so that a thread that
  // CTRL disables is never drained before the first copy lands.
  localparam logic [3:0] THREAD_ENABLE_RESET = 4'h0;
  localparam logic [7:0] YIELD_RESET         = 8'd64;

  // fabric side
  logic        fab_running;
  logic        config_ack_fab;
  logic        snap_ack_fab;
  logic        send_pending;
  logic        config_start;
  logic        config_req;
  logic [12:0] config_word;
  logic        snap_start;
  logic        snap_req;
  logic [3:0]  snap_index;

  // core side
  logic        core_running;
  logic        fab_running_core;
  logic        config_req_core;
  logic        snap_req_core;
  logic        config_capture;
  logic        config_ack;
  logic        snap_capture;
  logic        snap_ack;
  logic        snap_clk;
  logic [31:0] snap_value;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  dq_sync u_core_running_sync (
    .clk (fab_clk),
    .d   (core_running),
    .q   (core_running_fab)
  );

  dq_sync u_config_ack_sync (
    .clk (fab_clk),
    .d   (config_ack),
    .q   (config_ack_fab)
  );

  dq_sync u_snap_ack_sync (
    .clk (fab_clk),
    .d   (snap_ack),
    .q   (snap_ack_fab)
  );

  dq_sync u_fab_running_sync (
    .clk (core_clk),
    .d   (fab_running),
    .q   (fab_running_core)
  );

  dq_sync u_config_req_sync (
    .clk (core_clk),
    .d   (config_req),
    .q   (config_req_core)
  );

  dq_sync u_snap_req_sync (
    .clk (core_clk),
    .d   (snap_req),
    .q   (snap_req_core)
  );

  // ==========================================================================
  // Fabric reset status
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    fab_running <= fab_rst_n;
  end

  // ==========================================================================
  // Configuration request
  // ==========================================================================

  // A copy is owed after a fabric reset, after every CTRL write and for as
  // long as the core domain is in reset.
  assign config_start = send_pending & core_running_fab & ~config_req & ~config_ack_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      send_pending <= 1'b1;
    end else begin
      send_pending <= (send_pending & ~config_start) | config_written | ~core_running_fab;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_req <= 1'b0;
    end else if (!core_running_fab) begin
      config_req <= 1'b0;
    end else if (config_start) begin
      config_req <= 1'b1;
    end else if (config_ack_fab) begin
      config_req <= 1'b0;
    end
  end

  // The word is loaded only when a request starts and is left out of the
  // fabric reset, so it stays stable for a core that is sampling it.
  always_ff @(posedge fab_clk) begin
    if (config_start) begin
      config_word <= config_value;
    end
  end

  assign config_busy = config_req | config_ack_fab | (send_pending & core_running_fab);

  // ==========================================================================
  // Counter snapshot request
  // ==========================================================================

  assign snap_start = snap_request & core_running_fab & ~snap_req & ~snap_ack_fab;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snap_req <= 1'b0;
    end else if (!core_running_fab) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_ack_fab) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (snap_start) begin
      snap_index <= snap_select;
    end
  end

  assign snap_done = snap_req & snap_ack_fab;
  assign snap_data = snap_value;

  // ==========================================================================
  // Core reset status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    core_running <= core_rst_n;
  end

  // ==========================================================================
  // Configuration acknowledge
  // ==========================================================================

  assign config_capture = config_req_core & ~config_ack & fab_running_core & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
    end else if (config_capture) begin
      config_ack <= 1'b1;
    end else if (!config_req_core || !fab_running_core) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_thread_enable <= THREAD_ENABLE_RESET;
      cfg_yield         <= YIELD_RESET;
      cfg_freeze        <= 1'b0;
    end else if (config_capture) begin
      cfg_thread_enable <= config_word[3:0];
      cfg_yield         <= config_word[11:4];
      cfg_freeze        <= config_word[12];
    end
  end

  // ==========================================================================
  // Counter snapshot acknowledge
  // ==========================================================================

  assign snap_capture = snap_req_core & ~snap_ack & fab_running_core & core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_core || !fab_running_core) begin
      snap_ack <= 1'b0;
    end
  end

  assign counter_select = snap_index;

  dq_clock_gate u_snap_gate (
    .clk       (core_clk),
    .enable    (snap_capture),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  // The snapshot keeps its value through a core reset, because the fabric
  // may still be sampling it while the acknowledge crosses.
  always_ff @(posedge snap_clk) begin
    snap_value <= counter_value;
  end

endmodule
