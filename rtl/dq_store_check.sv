// ============================================================================
// dq_store_check.sv: deferred store CAM and load checks
// ============================================================================

module dq_store_check
  import dq_pkg::*;
#(
  parameter  int SLICE_ENTRIES = 256,
  parameter  int STORE_ENTRIES = 32,
  localparam int POS_BITS      = $clog2(SLICE_ENTRIES) + 1
) (
  input  logic                                 clk,
  input  logic                                 check_clk,
  input  logic                                 data_write_clk,
  input  logic                                 data_read_clk,
  input  logic                                 mask_write_clk,
  input  logic                                 mask_read_clk,
  input  logic                                 scan_en,
  input  logic                                 rst_n,
  input  logic                                 assertion_enable,
  output logic                                 check_gate_enable,
  output logic                                 sram_write_gate_enable,
  output logic                                 sram_read_gate_enable,

  input  logic                                 stchk_valid,
  input  logic [1:0]                           stchk_thread,
  input  logic [POS_BITS-1:0]                  stchk_age,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                          stchk_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                           stchk_mask,
  output logic                                 stchk_ready,
  output logic                                 stchk_rsp_valid,
  output logic                                 stchk_rsp_hit,
  output logic                                 stchk_rsp_fwd,
  output logic [WORD_BITS-1:0]                 stchk_rsp_data,

  input  logic [1:0]                           lane_valid,
  input  logic [1:0]                           lane_store,
  input  logic [1:0]                           defer,
  input  logic [1:0]                           verdict_thread,
  input  logic [1:0]                           verdict_defer,
  input  logic [1:0][POS_BITS-1:0]             verdict_pos,
  input  logic [1:0]                           verdict_store,
  input  logic [1:0][STORE_INDEX-1:0]          verdict_index,
  output logic                                 cam_free_one,
  output logic                                 cam_free_two,
  output logic [STORE_INDEX-1:0]               cam_index0,
  output logic [STORE_INDEX-1:0]               cam_index1,

  input  logic [1:0]                           commit_store,
  input  logic [1:0][STORE_INDEX-1:0]          commit_index,
  input  logic [1:0]                           commit_addr_known,
  input  logic [1:0]                           commit_data_known,
  input  logic [1:0][ENTRY_BITS-1:0]           commit_entry,

  input  logic [1:0]                           retire_valid,
  input  logic [1:0]                           retire_thread,
  input  logic [POS_BITS-1:0]                  retire_pos,

  input  logic                                 drain_open,
  output logic                                 queue_room,

  output logic                                 hit_valid,
  output logic [1:0]                           hit_thread
);

  localparam int N = STORE_ENTRIES;

  if (STORE_ENTRIES > STORE_SRAM_ROWS) begin : g_size_check
    $error("%0d store-check entries do not fit the %0d rows of the store SRAMs", STORE_ENTRIES, STORE_SRAM_ROWS);
  end

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // CAM
  logic [N-1:0]                cam_valid;
  logic [N-1:0][1:0]           cam_thread;
  logic [N-1:0][POS_BITS-1:0]  cam_pos;
  logic [N-1:0][36:0]          cam_addr;
  logic [N-1:0]                cam_addr_known;
  logic [N-1:0][N-1:0]         younger;

  logic [N-1:0]                free;
  logic [N-1:0]                free_low;
  logic [N-1:0]                free_high;
  logic [N-1:0]                placed_low;
  logic [N-1:0]                placed_high;
  logic [N-1:0]                placed_any;
  logic [1:0]                  allocate;
  logic [1:0]                  placed;
  logic                        order_clk;
  logic [POS_BITS-1:0]         retire_next;

  // write queue
  logic [WRITE_QUEUE-1:0][STORE_INDEX-1:0] queue_index;
  logic [WRITE_QUEUE-1:0][WORD_BITS-1:0]   queue_data;
  logic [WRITE_QUEUE-1:0][8:0]             queue_info;
  logic [1:0]                              queue_read;
  logic [1:0]                              queue_write;
  logic [2:0]                              queue_count;
  logic [2:0]                              queue_pushed;
  logic                                    queue_pop;
  logic [WRITE_QUEUE-1:0]                  queue_live;
  logic [2:0]                              projected;
  logic [2:0]                              projected_next;
  logic [2:0]                              projected_bound;
  logic [1:0]                              stores_now;
  logic [1:0]                              stores_bound;

  // check input registers, cycle C+1
  logic                        c1_valid;
  logic [1:0]                  c1_thread;
  logic [POS_BITS-1:0]         c1_age;
  logic [36:0]                 c1_addr;
  logic [7:0]                  c1_mask;
  logic [N-1:0]                older;
  logic [1:0]                  pending_older;
  logic [N-1:0]                match;

  // match registers, cycle C+2
  logic                        c2_valid;
  logic [1:0]                  c2_thread;
  logic [7:0]                  c2_mask;
  logic                        c2_unknown;
  logic [N-1:0]                c2_match;
  logic [N-1:0]                youngest;
  logic [STORE_INDEX-1:0]      selected;
  logic                        c2_any;
  logic [WRITE_QUEUE-1:0]      queue_hit;
  logic [WORD_BITS-1:0]        queue_hit_data;
  logic [8:0]                  queue_hit_info;

  // read registers, cycle C+3
  logic                        c3_valid;
  logic [1:0]                  c3_thread;
  logic [7:0]                  c3_mask;
  logic                        c3_unknown;
  logic                        c3_any;
  logic                        c3_from_queue;
  logic [WORD_BITS-1:0]        c3_queue_data;
  logic [8:0]                  c3_queue_info;
  logic [WORD_BITS-1:0]        sram_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]        sram_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]        store_data;
  logic [7:0]                  store_mask;
  logic                        store_known;
  logic                        covered;
  logic                        c3_fwd;
  logic                        c3_hit;
  logic                        rsp_valid_q;
  logic                        rsp_hit_q;
  logic                        rsp_fwd_q;

  logic [1:0]                  rsp_thread;

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  assign check_gate_enable = (|cam_valid)
                           | ((|lane_valid) & (|lane_store))
                           | (|placed)
                           | (|commit_store)
                           | (queue_count != 3'd0)
                           | c1_valid
                           | c2_valid
                           | c3_valid
                           | rsp_valid_q
                           | ~rst_n;

  assign sram_write_gate_enable = queue_count != 3'd0;
  assign sram_read_gate_enable  = c2_valid & (|c2_match);

  // ==========================================================================
  // Entry allocation, cycle D+1
  // ==========================================================================

  assign free = ~cam_valid;

  // Lane 0 takes the lowest free entry and lane 1 the highest, so two
  // stores of one pair never meet on an entry.
  always_comb begin
    logic below;
    logic above;
    below = 1'b0;
    above = 1'b0;
    for (int e = 0; e < N; e++) begin
      free_low[e] = free[e] & ~below;
      below       = below | free[e];
    end
    for (int e = N - 1; e >= 0; e--) begin
      free_high[e] = free[e] & ~above;
      above        = above | free[e];
    end
  end

  assign cam_free_one = |free;
  assign cam_free_two = |(free & ~free_low);
  assign cam_index0   = encode(free_low);
  assign cam_index1   = encode(free_high);

  assign allocate    = defer & lane_store & lane_valid;
  assign retire_next = retire_pos + POS_BITS'(1);

  // The age order changes only when a store is placed, which also keeps
  // the check clock running, so it has a gate of its own on the core clock.
  dq_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (|placed),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // ==========================================================================
  // CAM entries
  // ==========================================================================

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic take0;
    logic take1;
    logic commit0;
    logic commit1;
    logic release_entry;

    assign take0   = allocate[0] & free_low[e];
    assign take1   = allocate[1] & free_high[e];
    assign commit0 = commit_store[0] & (commit_index[0] == e);
    assign commit1 = commit_store[1] & (commit_index[1] == e);

    assign release_entry = retire_valid[0]
                         & cam_valid[e]
                         & ~placed_any[e]
                         & (cam_thread[e] == retire_thread)
                         & ((cam_pos[e] == retire_pos) | (retire_valid[1] & (cam_pos[e] == retire_next)));

    always_ff @(posedge check_clk) begin
      if (!rst_n) begin
        cam_valid[e] <= 1'b0;
      end else if (take0 || take1) begin
        cam_valid[e] <= 1'b1;
      end else if (release_entry) begin
        cam_valid[e] <= 1'b0;
      end
    end

    // Only the valid bit is set in the decision cycle. The rest of the
    // entry follows one cycle later, and the match takes the new store from
    // the verdict registers meanwhile. Its fields load only while the check
    // clock runs, so they take the core clock and gates of their own.
    always_ff @(posedge clk) begin
      if (placed_low[e] || placed_high[e]) begin
        cam_thread[e]     <= verdict_thread;
        cam_pos[e]        <= placed_high[e] ? verdict_pos[1] : verdict_pos[0];
        cam_addr_known[e] <= 1'b0;
      end else if (commit1) begin
        cam_addr_known[e] <= commit_addr_known[1];
      end else if (commit0) begin
        cam_addr_known[e] <= commit_addr_known[0];
      end
    end

    always_ff @(posedge clk) begin
      if (commit1) begin
        cam_addr[e] <= commit_entry[1][ENTRY_ADDR_MSB:ENTRY_ADDR_LSB];
      end else if (commit0) begin
        cam_addr[e] <= commit_entry[0][ENTRY_ADDR_MSB:ENTRY_ADDR_LSB];
      end
    end

    always_ff @(posedge check_clk) begin
      if (rst_n && assertion_enable) begin
        assert (!(commit0 || commit1) || cam_valid[e])
          else $error("store entry %0d written while free", e);
      end
    end

    // ------------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------------

    // One flop per pair holds whether the higher-numbered entry is the
    // younger one. A new entry is younger than every entry in the CAM, and
    // lane 1 is younger than lane 0. The order is written one cycle after
    // the allocation, because no check can match an entry by address
    // before its entry is written.
    assign younger[e][e] = 1'b0;

    for (genvar j = e + 1; j < N; j++) begin : g_pair
      logic later;

      always_ff @(posedge order_clk) begin
        if (placed_high[e]) begin
          later <= 1'b0;
        end else if (placed_high[j]) begin
          later <= 1'b1;
        end else if (placed_low[e]) begin
          later <= 1'b0;
        end else if (placed_low[j]) begin
          later <= 1'b1;
        end
      end

      assign younger[e][j] = later;
      assign younger[j][e] = ~later;
    end
  end

  assign placed = verdict_defer & verdict_store;

  for (genvar e = 0; e < N; e++) begin : g_placed
    assign placed_low[e]  = placed[0] & (verdict_index[0] == STORE_INDEX'(e));
    assign placed_high[e] = placed[1] & (verdict_index[1] == STORE_INDEX'(e));
    assign placed_any[e]  = placed_low[e] | placed_high[e];
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  assign queue_pop    = queue_count != 3'd0;
  assign queue_pushed = {2'b00, commit_store[0]} + {2'b00, commit_store[1]};

  for (genvar q = 0; q < WRITE_QUEUE; q++) begin : g_queue
    logic [1:0] offset;
    logic       push0;
    logic       push1;

    assign offset        = 2'(q) - queue_write;
    assign push0         = commit_store[0] & (offset == 2'd0);
    assign push1         = commit_store[1] & (offset == {1'b0, commit_store[0]});
    assign queue_live[q] = {1'b0, 2'(2'(q) - queue_read)} < queue_count;

    always_ff @(posedge clk) begin
      if (push1) begin
        queue_index[q] <= commit_index[1];
        queue_data[q]  <= commit_entry[1][WORD_BITS-1:0];
        queue_info[q]  <= {commit_data_known[1], commit_entry[1][ENTRY_MASK_MSB:ENTRY_MASK_LSB]};
      end else if (push0) begin
        queue_index[q] <= commit_index[0];
        queue_data[q]  <= commit_entry[0][WORD_BITS-1:0];
        queue_info[q]  <= {commit_data_known[0], commit_entry[0][ENTRY_MASK_MSB:ENTRY_MASK_LSB]};
      end
    end
  end

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_read  <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + queue_pushed[1:0];
      queue_count <= queue_count - {2'b00, queue_pop} + queue_pushed;
    end
  end

  // ==========================================================================
  // Write queue room
  // ==========================================================================

  // The queue writes one store a cycle and takes each pair three cycles
  // after its decision, so its occupancy is known three cycles ahead. Ready
  // stays high only while a pair in this cycle and one in the next both fit.
  assign stores_now   = {1'b0, allocate[0]} + {1'b0, allocate[1]};
  assign stores_bound = {1'b0, lane_valid[0] & lane_store[0]} + {1'b0, lane_valid[1] & lane_store[1]};

  assign projected_next  = ((projected == 3'd0) ? 3'd0 : projected - 3'd1) + {1'b0, stores_now};
  assign projected_bound = ((projected == 3'd0) ? 3'd0 : projected - 3'd1) + {1'b0, stores_bound};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projected <= 3'd0;
    end else begin
      projected <= projected_next;
    end
  end

  assign queue_room = drain_open ? (projected_bound <= 3'd2) : (projected_bound <= 3'd4);

  // ==========================================================================
  // Check input registers
  // ==========================================================================

  // The check pipeline takes a check in every cycle out of reset.
  assign stchk_ready = rst_n;

  // The check's fields are gated with the enable of their register
  logic [1:0]          stchk_thread_iso;
  logic [POS_BITS-1:0] stchk_age_iso;
  logic [36:0]         stchk_addr_iso;
  logic [7:0]          stchk_mask_iso;

  dq_isolate #(.WIDTH(2 + POS_BITS + 37 + 8)) u_iso_check (
    .data     ({stchk_thread, stchk_age, stchk_addr[39:3], stchk_mask}),
    .enable   (stchk_valid),
    .isolated ({stchk_thread_iso, stchk_age_iso, stchk_addr_iso, stchk_mask_iso})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= stchk_valid & stchk_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (stchk_valid) begin
      c1_thread <= stchk_thread_iso;
      c1_age    <= stchk_age_iso;
      c1_addr   <= stchk_addr_iso;
      c1_mask   <= stchk_mask_iso;
    end
  end

  // ==========================================================================
  // Match, cycle C+1
  // ==========================================================================

  for (genvar l = 0; l < 2; l++) begin : g_pending
    assign pending_older[l] = placed[l] & (verdict_thread == c1_thread) & pos_before(verdict_pos[l], c1_age);
  end

  for (genvar e = 0; e < N; e++) begin : g_match
    assign older[e] = cam_valid[e]
                    & ~placed_any[e]
                    & (cam_thread[e] == c1_thread)
                    & pos_before(cam_pos[e], c1_age);
    assign match[e] = older[e] & cam_addr_known[e] & (cam_addr[e] == c1_addr);
  end

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge check_clk) begin
    c2_thread  <= c1_thread;
    c2_mask    <= c1_mask;
    c2_unknown <= (|(older & ~cam_addr_known)) | (|pending_older);
    c2_match   <= match;
  end

  // ==========================================================================
  // Youngest match and store row read, cycle C+2
  // ==========================================================================

  for (genvar e = 0; e < N; e++) begin : g_youngest
    assign youngest[e] = c2_match[e] & ~(|(c2_match & younger[e]));
  end

  assign selected = encode(youngest);

  assign c2_any = |c2_match;

  // A store whose row is still queued is taken from the queue. A queued
  // row written at this edge is still found here, because the read returns
  // the old row.
  for (genvar q = 0; q < WRITE_QUEUE; q++) begin : g_queue_hit
    logic [N-1:0] queued;

    for (genvar e = 0; e < N; e++) begin : g_row
      assign queued[e] = queue_index[q] == STORE_INDEX'(e);
    end

    assign queue_hit[q] = queue_live[q] & (|(queued & youngest));
  end

  always_comb begin
    queue_hit_data = '0;
    queue_hit_info = '0;
    for (int q = 0; q < WRITE_QUEUE; q++) begin
      if (queue_hit[q]) begin
        queue_hit_data = queue_data[q];
        queue_hit_info = queue_info[q];
      end
    end
  end

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge check_clk) begin
    c3_thread     <= c2_thread;
    c3_mask       <= c2_mask;
    c3_unknown    <= c2_unknown;
    c3_any        <= c2_any;
    c3_from_queue <= |queue_hit;
    c3_queue_data <= queue_hit_data;
    c3_queue_info <= queue_hit_info;
  end

  dq_sram_64x64 u_store_data (
    .read_clk     (data_read_clk),
    .read_enable  (c2_valid & c2_any),
    .read_addr    (selected),
    .read_data    (sram_data),
    .write_clk    (data_write_clk),
    .write_enable (queue_pop),
    .write_addr   (queue_index[queue_read]),
    .write_data   (queue_data[queue_read])
  );

  dq_sram_64x64 u_store_mask (
    .read_clk     (mask_read_clk),
    .read_enable  (c2_valid & c2_any),
    .read_addr    (selected),
    .read_data    (sram_info),
    .write_clk    (mask_write_clk),
    .write_enable (queue_pop),
    .write_addr   (queue_index[queue_read]),
    .write_data   ({55'd0, queue_info[queue_read]})
  );

  // ==========================================================================
  // Coverage and response, cycle C+3
  // ==========================================================================

  assign store_data = c3_from_queue ? c3_queue_data : sram_data;
  assign store_mask  = c3_from_queue ? c3_queue_info[7:0] : sram_info[STORE_MASK_LSB +: 8];
  assign store_known = c3_from_queue ? c3_queue_info[8] : sram_info[STORE_KNOWN_BIT];
  assign covered    = (store_mask & c3_mask) == c3_mask;

  assign c3_fwd = ~c3_unknown & c3_any & store_known & covered;
  assign c3_hit = c3_unknown | (c3_any & ~(store_known & covered));

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_hit_q   <= 1'b0;
      rsp_fwd_q   <= 1'b0;
    end else begin
      rsp_valid_q <= c3_valid;
      rsp_hit_q   <= c3_valid & c3_hit;
      rsp_fwd_q   <= c3_valid & c3_fwd;
    end
  end

  always_ff @(posedge check_clk) begin
    if (c3_valid) begin
      rsp_thread     <= c3_thread;
      stchk_rsp_data <= c3_fwd ? store_data : '0;
    end
  end

  assign stchk_rsp_valid = rsp_valid_q & rst_n;
  assign stchk_rsp_hit   = rsp_hit_q;
  assign stchk_rsp_fwd   = rsp_fwd_q;

  assign hit_valid  = rsp_valid_q & rsp_hit_q;
  assign hit_thread = rsp_thread;

  // ==========================================================================
  // Position order
  // ==========================================================================

  // An older position lies 1 to SLICE_ENTRIES places behind the reference,
  // modulo twice that.
  function automatic logic pos_before(input logic [POS_BITS-1:0] pos, input logic [POS_BITS-1:0] reference);
    logic [POS_BITS-1:0] distance;
    distance = reference - pos;
    return (distance != '0) && (!distance[POS_BITS-1] || (distance[POS_BITS-2:0] == '0));
  endfunction

  // ==========================================================================
  // One-hot to index
  // ==========================================================================

  function automatic logic [STORE_INDEX-1:0] encode(input logic [N-1:0] onehot);
    logic [STORE_INDEX-1:0] index;
    index = '0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) begin
        index = index | STORE_INDEX'(e);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge check_clk) begin
    if (rst_n && assertion_enable) begin
      assert (queue_count + queue_pushed - {2'b00, queue_pop} <= 3'(WRITE_QUEUE))
        else $error("store write queue overflow");
      assert (!c2_valid || !c2_any || ($countones(youngest) == 1))
        else $error("no single youngest store");
      assert (!c2_valid || ($countones(queue_hit) <= 1))
        else $error("store queued twice");
    end
  end

endmodule
