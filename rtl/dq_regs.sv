// ============================================================================
// dq_regs.sv: AHB-Lite register block
// ============================================================================

module dq_regs #(
  parameter logic [7:0] VARIANT  = 8'h00,
  parameter logic [7:0] REVISION = 8'h02
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [3:0]  cfg_thread_enable,
  output logic [7:0]  cfg_yield,
  input  logic [31:0] count_increment
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [5:0]  PAGE_COUNT     = 6'b000001;

  localparam logic [15:0] ID_DESIGN           = 16'h5744;
  localparam logic [3:0]  THREAD_ENABLE_RESET = 4'hF;
  localparam logic [7:0]  YIELD_RESET         = 8'd64;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_WRITE,
    PHASE_COUNT
  } phase_t;

  phase_t      phase;
  logic [3:0]  ctrl_thread_enable;
  logic [7:0]  ctrl_yield;
  logic        ctrl_freeze;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [7:0]  revision;

  logic        address_phase;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_count;
  logic        bad_access;
  logic        count_refused;
  logic        count_read;
  logic [31:0] read_value;
  logic        ctrl_write;
  logic        waiting;
  logic        snap_taken;
  logic [3:0]  count_index;
  logic [3:0]  snap_select;
  logic        read_load;
  logic        read_enable;
  logic        read_clk;

  logic        config_busy;
  logic        copy_busy;
  logic        core_running_fab;
  logic        cfg_freeze;
  logic        snap_request;
  logic        snap_done;
  logic [31:0] snap_data;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // The slave's own hreadyout also qualifies the address phase, so that no
  // transfer is taken while this slave is inserting wait states.
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  assign select_id     = (ahb_haddr == ADDRESS_ID);
  assign select_ctrl   = (ahb_haddr == ADDRESS_CTRL);
  assign select_status = (ahb_haddr == ADDRESS_STATUS);
  assign select_count  = (ahb_haddr[11:6] == PAGE_COUNT) & (ahb_haddr[1:0] == 2'b00);

  assign bad_access = (ahb_hsize != 3'b010)
                    | ~(select_id | select_ctrl | select_status | select_count)
                    | (ahb_hwrite & ~select_ctrl);

  assign count_refused = select_count & ~core_running_fab;
  assign count_read    = address_phase & select_count & ~bad_access;

  // The revision byte of ID comes from tie cells, so that a metal-only
  // change can set it.
  dq_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign ctrl_value   = {16'd0, ctrl_yield, ctrl_thread_enable, 3'd0, ctrl_freeze};
  // A transfer right behind a CTRL write is decoded at the edge that performs
  // the write, so it takes the write data and sees the copy as busy.
  assign copy_busy    = config_busy | ctrl_write;
  assign status_value = {30'd0, copy_busy, core_running_fab};

  always_comb begin
    read_value = 32'd0;
    if (!ahb_hwrite && !bad_access) begin
      if (select_id) begin
        read_value = {ID_DESIGN, VARIANT, revision};
      end else if (select_ctrl && ctrl_write) begin
        read_value = {16'd0, ahb_hwdata[15:4], 3'd0, ahb_hwdata[0]};
      end else if (select_ctrl) begin
        read_value = ctrl_value;
      end else if (select_status) begin
        read_value = status_value;
      end
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      phase         <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (ahb_hreadyout) begin
      // next address phase
      if (!address_phase) begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end else if (bad_access || count_refused) begin
        phase         <= PHASE_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (select_count) begin
        phase         <= PHASE_COUNT;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
      end else if (ahb_hwrite) begin
        phase         <= PHASE_WRITE;
        ahb_hreadyout <= ~copy_busy;
        ahb_hresp     <= 1'b0;
      end else begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      // wait states
      case (phase)
        PHASE_ERROR: begin
          ahb_hreadyout <= 1'b1;
        end
        PHASE_WRITE: begin
          ahb_hreadyout <= ~config_busy;
        end
        PHASE_COUNT: begin
          if (!core_running_fab) begin
            phase     <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (snap_taken) begin
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  assign waiting    = ~ahb_hreadyout & (phase == PHASE_COUNT);
  assign snap_taken = waiting & snap_done & core_running_fab;

  // The master presents the next address during wait states, so the counter
  // number is kept from the address phase.
  always_ff @(posedge fab_clk) begin
    if (count_read) begin
      count_index <= ahb_haddr[5:2];
    end
  end

  // ==========================================================================
  // CTRL register
  // ==========================================================================

  assign ctrl_write = ahb_hreadyout & (phase == PHASE_WRITE);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_thread_enable <= THREAD_ENABLE_RESET;
      ctrl_yield         <= YIELD_RESET;
      ctrl_freeze        <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_thread_enable <= ahb_hwdata[7:4];
      ctrl_yield         <= ahb_hwdata[15:8];
      ctrl_freeze        <= ahb_hwdata[0];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign read_load   = ahb_hreadyout & address_phase;
  assign read_enable = read_load | snap_taken | ~fab_rst_n;

  dq_clock_gate u_read_gate (
    .clk       (fab_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The snapshot is selected only in the cycle that snap_taken marks, when
  // the synchronized acknowledge says that the core holds it stable.
  always_ff @(posedge read_clk) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (snap_taken) begin
      ahb_hrdata <= snap_data;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Clock crossing and counters
  // ==========================================================================

  assign snap_request = count_read | waiting;
  assign snap_select  = count_read ? ahb_haddr[5:2] : count_index;

  dq_cdc u_cdc (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .config_value      ({ctrl_freeze, ctrl_yield, ctrl_thread_enable}),
    .config_written    (ctrl_write),
    .config_busy       (config_busy),
    .core_running_fab  (core_running_fab),
    .snap_request      (snap_request),
    .snap_select       (snap_select),
    .snap_done         (snap_done),
    .snap_data         (snap_data),
    .cfg_thread_enable (cfg_thread_enable),
    .cfg_yield         (cfg_yield),
    .cfg_freeze        (cfg_freeze),
    .counter_select    (counter_select),
    .counter_value     (counter_value)
  );

  dq_counters u_counters (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .freeze          (cfg_freeze),
    .count_increment (count_increment),
    .read_select     (counter_select),
    .read_value      (counter_value)
  );

endmodule
