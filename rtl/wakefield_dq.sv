// ============================================================================
// wakefield_dq.sv: deferred-instruction replay unit
// ============================================================================

module wakefield_dq
  import dq_pkg::*;
#(
  parameter  int         SLICE_ENTRIES = 256,
  parameter  int         STORE_ENTRIES = 32,
  parameter  logic [7:0] VARIANT       = 8'h00,
  parameter  logic [7:0] REVISION      = 8'h02,
  localparam int         POS_BITS      = $clog2(SLICE_ENTRIES) + 1
) (
  input  logic                  core_clk,
  input  logic                  fab_clk,
  input  logic                  core_rst_n,
  input  logic                  fab_rst_n,

  input  logic [1:0]            drain_valid,
  input  logic [1:0]            drain_thread,
  input  logic [TAG_BITS-1:0]   drain_tag0,
  input  logic [TAG_BITS-1:0]   drain_tag1,
  input  logic [ENTRY_BITS-1:0] drain_entry0,
  input  logic [ENTRY_BITS-1:0] drain_entry1,
  output logic [THREADS-1:0]    drain_ready,
  output logic                  drain_verdict_valid,
  output logic [1:0]            drain_defer,
  output logic [1:0]            drain_hold,
  output logic [5:0]            drain_poison,
  output logic [2*POS_BITS-1:0] drain_age,

  output logic [1:0]            replay_valid,
  output logic [1:0]            replay_thread,
  output logic [ENTRY_BITS-1:0] replay_entry0,
  output logic [ENTRY_BITS-1:0] replay_entry1,
  output logic [POS_BITS:0]     replay_tag0,
  output logic [POS_BITS:0]     replay_tag1,
  input  logic                  replay_ready,
  input  logic [1:0]            replay_retire_valid,
  input  logic [1:0]            replay_retire_thread,
  input  logic                  replay_miss_valid,
  input  logic [1:0]            replay_miss_thread,
  input  logic [POS_BITS-1:0]   replay_miss_pos,
  input  logic [2:0]            replay_miss_id,

  input  logic                  fill_valid,
  input  logic [1:0]            fill_thread,
  input  logic [2:0]            fill_miss,
  input  logic [WORD_BITS-1:0]  fill_data,
  output logic                  fill_ready,

  input  logic                  stchk_valid,
  input  logic [1:0]            stchk_thread,
  input  logic [POS_BITS-1:0]   stchk_age,
  input  logic [39:0]           stchk_addr,
  input  logic [7:0]            stchk_mask,
  output logic                  stchk_ready,
  output logic                  stchk_rsp_valid,
  output logic                  stchk_rsp_hit,
  output logic                  stchk_rsp_fwd,
  output logic [WORD_BITS-1:0]  stchk_rsp_data,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int ROW_BITS = $clog2(SLICE_ENTRIES / 2);

  logic                                 core_rst_sync_n;
  logic                                 fab_rst_sync_n;

  logic [THREADS-1:0]                   cfg_thread_enable;
  logic [7:0]                           cfg_yield;
  logic [31:0]                          count_increment;

  // gated clocks and their enables
  logic [THREADS-1:0]                   tracker_clk;
  logic [THREADS-1:0]                   tracker_enable;
  logic [THREADS-1:0]                   map_clk;
  logic [THREADS-1:0]                   map_enable;
  logic                                 verdict_clk;
  logic                                 verdict_enable;
  logic                                 walk_clk;
  logic                                 walk_enable;
  logic                                 store_check_clk;
  logic                                 store_check_enable;
  logic                                 store_data_write_clk;
  logic                                 store_data_read_clk;
  logic                                 store_mask_write_clk;
  logic                                 store_mask_read_clk;
  logic                                 store_write_enable;
  logic                                 store_read_enable;

  // pair under decision
  logic [1:0]                           lane_valid;
  logic [1:0]                           lane_thread;
  drain_tag_t                           lane_tag0;
  drain_tag_t                           lane_tag1;
  logic [POS_BITS-1:0]                  tail;
  logic                                 room_one;
  logic                                 room_two;
  logic                                 space_one;
  logic                                 space_two;
  logic [THREADS-1:0][MISS_IDS-1:0]     miss_busy;
  logic                                 cam_free_one;
  logic                                 cam_free_two;
  logic [STORE_INDEX-1:0]               cam_index0;
  logic [STORE_INDEX-1:0]               cam_index1;
  logic [1:0]                           defer;
  logic [1:0]                           hold;
  logic [5:0]                           poison;

  // retire and slice pointers
  logic [1:0]                           retire_valid;
  logic [1:0]                           retire_thread;
  logic [POS_BITS-1:0]                  retire_pos;
  logic [THREADS-1:0][POS_BITS-1:0]     head;
  logic [THREADS-1:0][POS_BITS-1:0]     written_tail;

  // capture writes
  logic [1:0]                           write_thread;
  logic                                 write_even;
  logic                                 write_odd;
  logic [ROW_BITS-1:0]                  write_even_row;
  logic [ROW_BITS-1:0]                  write_odd_row;
  logic [ENTRY_BITS-1:0]                write_even_data;
  logic [ENTRY_BITS-1:0]                write_odd_data;
  logic [1:0]                           commit_store;
  logic [1:0][STORE_INDEX-1:0]          commit_index;
  logic [1:0]                           commit_addr_known;
  logic [1:0]                           commit_data_known;
  logic [1:0][ENTRY_BITS-1:0]           commit_entry;
  logic                                 queue_room;

  // fill writes and walk reads
  logic                                 fill_write;
  logic [1:0]                           fill_write_thread;
  logic                                 fill_write_odd;
  logic [ROW_BITS-1:0]                  fill_write_row;
  logic [WORD_BITS-1:0]                 fill_write_data;
  logic [THREADS-1:0]                   fill_guard;
  logic [THREADS-1:0]                   read_even;
  logic [THREADS-1:0]                   read_odd;
  logic [THREADS-1:0][ROW_BITS-1:0]     read_even_row;
  logic [THREADS-1:0][ROW_BITS-1:0]     read_odd_row;
  logic [1:0]                           data_thread;
  logic [ENTRY_BITS-1:0]                read_even_data;
  logic [ENTRY_BITS-1:0]                read_odd_data;

  // counter events
  logic [1:0]                           verdict_thread;
  logic [1:0]                           verdict_defer;
  logic [1:0]                           verdict_hold;
  logic [1:0][POS_BITS-1:0]             verdict_pos;
  logic [1:0]                           verdict_root;
  logic [1:0]                           verdict_store;
  logic [1:0][2:0]                      verdict_miss;
  logic [1:0][STORE_INDEX-1:0]          verdict_index;
  logic [1:0]                           replayed;
  logic [1:0]                           replayed_thread;
  logic                                 hit_valid;
  logic [1:0]                           hit_thread;

  // ==========================================================================
  // Resets
  // ==========================================================================

  dq_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  dq_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst_n       (fab_rst_sync_n)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  dq_clock_gate u_gate_tracker0 (
    .clk       (core_clk),
    .enable    (tracker_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk[0])
  );

  dq_clock_gate u_gate_tracker1 (
    .clk       (core_clk),
    .enable    (tracker_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk[1])
  );

  dq_clock_gate u_gate_tracker2 (
    .clk       (core_clk),
    .enable    (tracker_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk[2])
  );

  dq_clock_gate u_gate_tracker3 (
    .clk       (core_clk),
    .enable    (tracker_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk[3])
  );

  dq_clock_gate u_gate_map0 (
    .clk       (core_clk),
    .enable    (map_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (map_clk[0])
  );

  dq_clock_gate u_gate_map1 (
    .clk       (core_clk),
    .enable    (map_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (map_clk[1])
  );

  dq_clock_gate u_gate_map2 (
    .clk       (core_clk),
    .enable    (map_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (map_clk[2])
  );

  dq_clock_gate u_gate_map3 (
    .clk       (core_clk),
    .enable    (map_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (map_clk[3])
  );

  dq_clock_gate u_gate_verdict (
    .clk       (core_clk),
    .enable    (verdict_enable),
    .scan_en   (scan_en),
    .gated_clk (verdict_clk)
  );

  dq_clock_gate u_gate_walk (
    .clk       (core_clk),
    .enable    (walk_enable),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  dq_clock_gate u_gate_store_check (
    .clk       (core_clk),
    .enable    (store_check_enable),
    .scan_en   (scan_en),
    .gated_clk (store_check_clk)
  );

  dq_clock_gate u_gate_store_data_write (
    .clk       (core_clk),
    .enable    (store_write_enable),
    .scan_en   (scan_en),
    .gated_clk (store_data_write_clk)
  );

  dq_clock_gate u_gate_store_data_read (
    .clk       (core_clk),
    .enable    (store_read_enable),
    .scan_en   (scan_en),
    .gated_clk (store_data_read_clk)
  );

  dq_clock_gate u_gate_store_mask_write (
    .clk       (core_clk),
    .enable    (store_write_enable),
    .scan_en   (scan_en),
    .gated_clk (store_mask_write_clk)
  );

  dq_clock_gate u_gate_store_mask_read (
    .clk       (core_clk),
    .enable    (store_read_enable),
    .scan_en   (scan_en),
    .gated_clk (store_mask_read_clk)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Assertions also wait for the reset pin, because from a random start
  // the synchronized reset is not valid until the pin has been sampled.
  dq_capture #(
    .SLICE_ENTRIES (SLICE_ENTRIES)
  ) u_capture (
    .clk                  (core_clk),
    .verdict_clk          (verdict_clk),
    .rst_n                (core_rst_sync_n),
    .assertion_enable     (core_rst_n),
    .verdict_gate_enable  (verdict_enable),
    .drain_valid          (drain_valid),
    .drain_thread         (drain_thread),
    .drain_tag0           (drain_tag0),
    .drain_tag1           (drain_tag1),
    .drain_entry0         (drain_entry0),
    .drain_entry1         (drain_entry1),
    .drain_ready          (drain_ready),
    .drain_verdict_valid  (drain_verdict_valid),
    .drain_defer          (drain_defer),
    .drain_hold           (drain_hold),
    .drain_poison         (drain_poison),
    .drain_age            (drain_age),
    .replay_retire_valid  (replay_retire_valid),
    .replay_retire_thread (replay_retire_thread),
    .cfg_thread_enable    (cfg_thread_enable),
    .queue_room           (queue_room),
    .fill_guard           (fill_guard),
    .lane_valid           (lane_valid),
    .lane_thread          (lane_thread),
    .lane_tag0            (lane_tag0),
    .lane_tag1            (lane_tag1),
    .lane_tail            (tail),
    .room_one             (room_one),
    .room_two             (room_two),
    .space_one            (space_one),
    .space_two            (space_two),
    .defer                (defer),
    .hold                 (hold),
    .poison               (poison),
    .cam_index0           (cam_index0),
    .cam_index1           (cam_index1),
    .retire_valid         (retire_valid),
    .retire_thread        (retire_thread),
    .retire_pos           (retire_pos),
    .head                 (head),
    .written_tail         (written_tail),
    .write_thread         (write_thread),
    .write_even           (write_even),
    .write_odd            (write_odd),
    .write_even_row       (write_even_row),
    .write_odd_row        (write_odd_row),
    .write_even_data      (write_even_data),
    .write_odd_data       (write_odd_data),
    .commit_store         (commit_store),
    .commit_index         (commit_index),
    .commit_addr_known    (commit_addr_known),
    .commit_data_known    (commit_data_known),
    .commit_entry         (commit_entry),
    .verdict_thread       (verdict_thread),
    .verdict_defer        (verdict_defer),
    .verdict_hold         (verdict_hold),
    .verdict_pos          (verdict_pos),
    .verdict_root         (verdict_root),
    .verdict_store        (verdict_store),
    .verdict_miss         (verdict_miss),
    .verdict_index        (verdict_index)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  dq_tracker #(
    .SLICE_ENTRIES (SLICE_ENTRIES)
  ) u_tracker (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .verdict_clk        (verdict_clk),
    .thread_clk         (tracker_clk),
    .thread_gate_enable (tracker_enable),
    .lane_valid         (lane_valid),
    .lane_thread        (lane_thread),
    .lane_tag0          (lane_tag0),
    .lane_tag1          (lane_tag1),
    .tail               (tail),
    .room_one           (room_one),
    .room_two           (room_two),
    .space_one          (space_one),
    .space_two          (space_two),
    .miss_busy          (miss_busy),
    .cam_free_one       (cam_free_one),
    .cam_free_two       (cam_free_two),
    .retire_valid       (retire_valid),
    .retire_thread      (retire_thread),
    .retire_pos         (retire_pos),
    .defer              (defer),
    .hold               (hold),
    .poison             (poison)
  );

  // ==========================================================================
  // Slice buffer
  // ==========================================================================

  dq_slice_buffer #(
    .SLICE_ENTRIES (SLICE_ENTRIES)
  ) u_slice (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_n             (core_rst_sync_n),
    .assertion_enable  (core_rst_n),
    .write_thread      (write_thread),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .write_even_row    (write_even_row),
    .write_odd_row     (write_odd_row),
    .write_even_data   (write_even_data),
    .write_odd_data    (write_odd_data),
    .fill_write        (fill_write),
    .fill_write_thread (fill_write_thread),
    .fill_write_odd    (fill_write_odd),
    .fill_write_row    (fill_write_row),
    .fill_write_data   (fill_write_data),
    .read_even         (read_even),
    .read_odd          (read_odd),
    .read_even_row     (read_even_row),
    .read_odd_row      (read_odd_row),
    .data_thread       (data_thread),
    .read_even_data    (read_even_data),
    .read_odd_data     (read_odd_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  dq_sequencer #(
    .SLICE_ENTRIES (SLICE_ENTRIES)
  ) u_sequencer (
    .clk                (core_clk),
    .walk_clk           (walk_clk),
    .map_clk            (map_clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_sync_n),
    .assertion_enable   (core_rst_n),
    .walk_gate_enable   (walk_enable),
    .map_gate_enable    (map_enable),
    .fill_valid         (fill_valid),
    .fill_thread        (fill_thread),
    .fill_miss          (fill_miss),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .replay_valid       (replay_valid),
    .replay_thread      (replay_thread),
    .replay_entry0      (replay_entry0),
    .replay_entry1      (replay_entry1),
    .replay_tag0        (replay_tag0),
    .replay_tag1        (replay_tag1),
    .replay_ready       (replay_ready),
    .replay_miss_valid  (replay_miss_valid),
    .replay_miss_thread (replay_miss_thread),
    .replay_miss_pos    (replay_miss_pos),
    .replay_miss_id     (replay_miss_id),
    .cfg_yield          (cfg_yield),
    .miss_busy          (miss_busy),
    .verdict_thread     (verdict_thread),
    .verdict_defer      (verdict_defer),
    .verdict_pos        (verdict_pos),
    .verdict_root       (verdict_root),
    .verdict_miss       (verdict_miss),
    .head               (head),
    .written_tail       (written_tail),
    .retire_valid       (retire_valid),
    .retire_thread      (retire_thread),
    .write_thread       (write_thread),
    .write_even         (write_even),
    .write_odd          (write_odd),
    .fill_write         (fill_write),
    .fill_write_thread  (fill_write_thread),
    .fill_write_odd     (fill_write_odd),
    .fill_write_row     (fill_write_row),
    .fill_write_data    (fill_write_data),
    .fill_guard         (fill_guard),
    .read_even          (read_even),
    .read_odd           (read_odd),
    .read_even_row      (read_even_row),
    .read_odd_row       (read_odd_row),
    .data_thread        (data_thread),
    .read_even_data     (read_even_data),
    .read_odd_data      (read_odd_data),
    .replayed           (replayed),
    .replayed_thread    (replayed_thread)
  );

  // ==========================================================================
  // Store check
  // ==========================================================================

  dq_store_check #(
    .SLICE_ENTRIES (SLICE_ENTRIES),
    .STORE_ENTRIES (STORE_ENTRIES)
  ) u_store_check (
    .clk                    (core_clk),
    .check_clk              (store_check_clk),
    .data_write_clk         (store_data_write_clk),
    .data_read_clk          (store_data_read_clk),
    .mask_write_clk         (store_mask_write_clk),
    .mask_read_clk          (store_mask_read_clk),
    .scan_en                (scan_en),
    .rst_n                  (core_rst_sync_n),
    .assertion_enable       (core_rst_n),
    .check_gate_enable      (store_check_enable),
    .sram_write_gate_enable (store_write_enable),
    .sram_read_gate_enable  (store_read_enable),
    .stchk_valid            (stchk_valid),
    .stchk_thread           (stchk_thread),
    .stchk_age              (stchk_age),
    .stchk_addr             (stchk_addr),
    .stchk_mask             (stchk_mask),
    .stchk_ready            (stchk_ready),
    .stchk_rsp_valid        (stchk_rsp_valid),
    .stchk_rsp_hit          (stchk_rsp_hit),
    .stchk_rsp_fwd          (stchk_rsp_fwd),
    .stchk_rsp_data         (stchk_rsp_data),
    .lane_valid             (lane_valid),
    .lane_store             ({lane_tag1.store, lane_tag0.store}),
    .defer                  (defer),
    .verdict_thread         (verdict_thread),
    .verdict_defer          (verdict_defer),
    .verdict_pos            (verdict_pos),
    .verdict_store          (verdict_store),
    .verdict_index          (verdict_index),
    .cam_free_one           (cam_free_one),
    .cam_free_two           (cam_free_two),
    .cam_index0             (cam_index0),
    .cam_index1             (cam_index1),
    .commit_store           (commit_store),
    .commit_index           (commit_index),
    .commit_addr_known      (commit_addr_known),
    .commit_data_known      (commit_data_known),
    .commit_entry           (commit_entry),
    .retire_valid           (retire_valid),
    .retire_thread          (retire_thread),
    .retire_pos             (retire_pos),
    .drain_open             (|drain_ready),
    .queue_room             (queue_room),
    .hit_valid              (hit_valid),
    .hit_thread             (hit_thread)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  // Counter n = 4 x thread + kind: deferred, replayed, held, store-check hit
  for (genvar t = 0; t < THREADS; t++) begin : g_count
    logic verdict_here;
    logic replay_here;

    assign verdict_here = verdict_thread == t;
    assign replay_here  = replayed_thread == t;

    assign count_increment[8*t +: 2]     = verdict_here ? lanes(verdict_defer) : 2'd0;
    assign count_increment[8*t + 2 +: 2] = replay_here ? lanes(replayed) : 2'd0;
    assign count_increment[8*t + 4 +: 2] = verdict_here ? lanes(verdict_hold) : 2'd0;
    assign count_increment[8*t + 6 +: 2] = {1'b0, hit_valid & (hit_thread == t)};
  end

  dq_regs #(
    .VARIANT  (VARIANT),
    .REVISION (REVISION)
  ) u_regs (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_thread_enable (cfg_thread_enable),
    .cfg_yield         (cfg_yield),
    .count_increment   (count_increment)
  );

  function automatic logic [1:0] lanes(input logic [1:0] valid);
    return {1'b0, valid[0]} + {1'b0, valid[1]};
  endfunction

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
