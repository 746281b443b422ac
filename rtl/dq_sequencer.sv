// ============================================================================
// dq_sequencer.sv: fill queue, miss table, slice walk and replay
// ============================================================================

module dq_sequencer
  import dq_pkg::*;
#(
  parameter  int SLICE_ENTRIES = 256,
  localparam int POS_BITS      = $clog2(SLICE_ENTRIES) + 1,
  localparam int ROW_BITS      = $clog2(SLICE_ENTRIES / 2)
) (
  input  logic                                 clk,
  input  logic                                 walk_clk,
  input  logic [THREADS-1:0]                   map_clk,
  input  logic                                 scan_en,
  input  logic                                 rst_n,
  input  logic                                 assertion_enable,
  output logic                                 walk_gate_enable,
  output logic [THREADS-1:0]                   map_gate_enable,

  input  logic                                 fill_valid,
  input  logic [1:0]                           fill_thread,
  input  logic [2:0]                           fill_miss,
  input  logic [WORD_BITS-1:0]                 fill_data,
  output logic                                 fill_ready,

  output logic [1:0]                           replay_valid,
  output logic [1:0]                           replay_thread,
  output logic [ENTRY_BITS-1:0]                replay_entry0,
  output logic [ENTRY_BITS-1:0]                replay_entry1,
  output logic [POS_BITS:0]                    replay_tag0,
  output logic [POS_BITS:0]                    replay_tag1,
  input  logic                                 replay_ready,
  input  logic                                 replay_miss_valid,
  input  logic [1:0]                           replay_miss_thread,
  input  logic [POS_BITS-1:0]                  replay_miss_pos,
  input  logic [2:0]                           replay_miss_id,

  input  logic [7:0]                           cfg_yield,

  output logic [THREADS-1:0][MISS_IDS-1:0]     miss_busy,

  input  logic [1:0]                           verdict_thread,
  input  logic [1:0]                           verdict_defer,
  input  logic [1:0][POS_BITS-1:0]             verdict_pos,
  input  logic [1:0]                           verdict_root,
  input  logic [1:0][2:0]                      verdict_miss,

  input  logic [THREADS-1:0][POS_BITS-1:0]     head,
  input  logic [THREADS-1:0][POS_BITS-1:0]     written_tail,
  input  logic [1:0]                           retire_valid,
  input  logic [1:0]                           retire_thread,

  input  logic [1:0]                           write_thread,
  input  logic                                 write_even,
  input  logic                                 write_odd,

  output logic                                 fill_write,
  output logic [1:0]                           fill_write_thread,
  output logic                                 fill_write_odd,
  output logic [ROW_BITS-1:0]                  fill_write_row,
  output logic [WORD_BITS-1:0]                 fill_write_data,
  output logic [THREADS-1:0]                   fill_guard,

  output logic [THREADS-1:0]                   read_even,
  output logic [THREADS-1:0]                   read_odd,
  output logic [THREADS-1:0][ROW_BITS-1:0]     read_even_row,
  output logic [THREADS-1:0][ROW_BITS-1:0]     read_odd_row,
  output logic [1:0]                           data_thread,
  input  logic [ENTRY_BITS-1:0]                read_even_data,
  input  logic [ENTRY_BITS-1:0]                read_odd_data,

  output logic [1:0]                           replayed,
  output logic [1:0]                           replayed_thread
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Index into a bank, and the count of a thread's unsent entries, which
  // runs from 0 to SLICE_ENTRIES
  localparam int INDEX_BITS  = POS_BITS - 1;
  localparam int UNSENT_BITS = $clog2(SLICE_ENTRIES + 1);

  // replay miss input registers
  logic                                  miss_valid_q;
  logic [1:0]                            miss_thread_q;
  logic [POS_BITS-1:0]                   miss_pos_q;
  logic [2:0]                            miss_id_q;

  // fill input register and queue
  logic                                  fill_ready_q;
  logic                                  fill_in_valid;
  logic [1:0]                            fill_in_thread;
  logic [2:0]                            fill_in_miss;
  logic [WORD_BITS-1:0]                  fill_in_data;
  logic [FILL_QUEUE-1:0][1:0]            queue_thread;
  logic [FILL_QUEUE-1:0][2:0]            queue_miss;
  logic [FILL_QUEUE-1:0][WORD_BITS-1:0]  queue_data;
  logic [1:0]                            queue_read;
  logic [1:0]                            queue_write;
  logic [2:0]                            queue_count;
  logic [2:0]                            fill_held;
  logic [2:0]                            fill_held_next;
  logic                                  fill_accept;
  logic                                  from_queue;
  logic                                  pending_valid;
  logic [1:0]                            pending_thread;
  logic [2:0]                            pending_miss;
  logic [WORD_BITS-1:0]                  pending_data;
  logic                                  root_known;
  logic [POS_BITS-1:0]                   root_pos;
  logic                                  root_written;
  logic                                  take;
  logic                                  queue_pop;
  logic                                  queue_push;

  // fill write stage
  logic                                  fw_valid;
  logic [1:0]                            fw_thread;
  logic [POS_BITS-1:0]                   fw_pos;
  logic [2:0]                            fw_miss;
  logic [WORD_BITS-1:0]                  fw_data;
  logic                                  fw_waited;
  logic                                  fw_conflict;
  logic                                  fw_done;
  logic                                  fw_free;

  // miss table and slice maps
  logic [THREADS-1:0][MISS_IDS-1:0]               table_valid;
  logic [THREADS-1:0][MISS_IDS-1:0][POS_BITS-1:0] table_pos;
  logic [THREADS-1:0][SLICE_ENTRIES-1:0]          root_map;
  logic [THREADS-1:0][SLICE_ENTRIES-1:0]          filled_map;

  // walk
  logic [THREADS-1:0][POS_BITS-1:0]      send_q;
  logic [THREADS-1:0][POS_BITS-1:0]      send_copy;
  logic [1:0]                            walk_thread_q;
  logic [7:0]                            yield_count_q;
  logic [THREADS-1:0]                    lane0_ok;
  logic [THREADS-1:0]                    lane1_ok;
  logic [THREADS-1:0][1:0]               walk_root;
  logic [THREADS-1:0][3:0]               look_root;
  logic [THREADS-1:0][3:0]               look_waiting;
  logic [THREADS-1:0][1:0]               look_shift;
  logic [THREADS-1:0]                    look_valid;
  logic [1:0]                            candidate_q;
  logic                                  candidate_valid_q;
  logic [2:0]                            pick_stay;
  logic [2:0]                            pick_switch;
  logic                                  yield_due;
  logic                                  switch_thread;
  logic [THREADS-1:0][UNSENT_BITS-1:0]   unsent_q;
  logic [THREADS-1:0]                    walk_onehot;
  logic [THREADS-1:0]                    candidate_onehot;
  logic [THREADS-1:0]                    select_onehot;
  logic [THREADS-1:0]                    chosen;
  logic                                  walk_ok;
  logic                                  candidate_ok;
  logic                                  park;
  logic [1:0]                            select;
  logic                                  go;
  logic [1:0]                            walk_lanes;
  logic [POS_BITS-1:0]                   walk_pos;
  logic [1:0]                            walk_count;
  logic [7:0]                            yield_one;
  logic [7:0]                            yield_two;
  logic [7:0]                            yield_next;
  logic                                  stall;

  // read stage
  logic [1:0]                            s2_lane;
  logic [1:0]                            s2_thread;
  logic [POS_BITS-1:0]                   s2_pos;
  logic [1:0]                            s2_root;

  // data stage
  logic [1:0]                            s3_lane;
  logic [1:0]                            s3_thread;
  logic [POS_BITS-1:0]                   s3_pos;
  logic [1:0]                            s3_root;
  logic [ENTRY_BITS-1:0]                 s3_even;
  logic [ENTRY_BITS-1:0]                 s3_odd;

  // replay output and skid registers
  logic [1:0]                            out_lane;
  logic [1:0]                            skid_lane;
  logic [1:0]                            skid_thread;
  logic [ENTRY_BITS-1:0]                 skid_entry0;
  logic [ENTRY_BITS-1:0]                 skid_entry1;
  logic [POS_BITS:0]                     skid_tag0;
  logic [POS_BITS:0]                     skid_tag1;
  logic [ENTRY_BITS-1:0]                 format_entry0;
  logic [ENTRY_BITS-1:0]                 format_entry1;
  logic [POS_BITS:0]                     format_tag0;
  logic [POS_BITS:0]                     format_tag1;
  logic                                  s2_kill;
  logic                                  s3_kill;
  logic                                  out_kill;
  logic                                  skid_kill;
  logic                                  out_load;
  logic                                  skid_load;
  logic                                  incoming;
  logic                                  skid_live;

  logic [1:0]                            replayed_q;
  logic [1:0]                            replayed_thread_q;

  // ==========================================================================
  // Replay miss input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= replay_miss_valid;
    end
  end

  // The miss's fields are gated with the enable of their register
  logic [1:0]          miss_thread_iso;
  logic [POS_BITS-1:0] miss_pos_iso;
  logic [2:0]          miss_id_iso;

  dq_isolate #(.WIDTH(2 + POS_BITS + 3)) u_iso_miss (
    .data     ({replay_miss_thread, replay_miss_pos, replay_miss_id}),
    .enable   (replay_miss_valid),
    .isolated ({miss_thread_iso, miss_pos_iso, miss_id_iso})
  );

  always_ff @(posedge clk) begin
    if (replay_miss_valid) begin
      miss_thread_q <= miss_thread_iso;
      miss_pos_q    <= miss_pos_iso;
      miss_id_q     <= miss_id_iso;
    end
  end

  // ==========================================================================
  // Fill input register
  // ==========================================================================

  assign fill_accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= fill_accept;
    end
  end

  // The fill's fields are gated with the enable of their register
  logic [1:0]           fill_thread_iso;
  logic [2:0]           fill_miss_iso;
  logic [WORD_BITS-1:0] fill_data_iso;

  dq_isolate #(.WIDTH(2 + 3 + WORD_BITS)) u_iso_fill (
    .data     ({fill_thread, fill_miss, fill_data}),
    .enable   (fill_valid),
    .isolated ({fill_thread_iso, fill_miss_iso, fill_data_iso})
  );

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_in_thread <= fill_thread_iso;
      fill_in_miss   <= fill_miss_iso;
      fill_in_data   <= fill_data_iso;
    end
  end

  // The input register counts as one of the four queue places. The fill
  // taken at this edge is added last, since it comes from the port.
  assign fill_held      = {2'b00, fill_in_valid} + queue_count;
  assign fill_held_next = fill_held - {2'b00, take};

  always_ff @(posedge clk) begin
    fill_ready_q <= fill_accept ? (fill_held_next < 3'(FILL_QUEUE - 1)) : (fill_held_next < 3'(FILL_QUEUE));
  end

  assign fill_ready = fill_ready_q & rst_n;

  // ==========================================================================
  // Fill queue
  // ==========================================================================

  assign from_queue     = queue_count != 3'd0;
  assign pending_valid  = from_queue | fill_in_valid;
  assign pending_thread = from_queue ? queue_thread[queue_read] : fill_in_thread;
  assign pending_miss   = from_queue ? queue_miss[queue_read] : fill_in_miss;
  assign pending_data   = from_queue ? queue_data[queue_read] : fill_in_data;

  // The oldest fill waits until its root is decided and its entry written,
  // so that the capture write cannot cover the fill data.
  assign root_known   = table_valid[pending_thread][pending_miss];
  assign root_pos     = table_pos[pending_thread][pending_miss];
  assign root_written = pos_before(root_pos, written_tail[pending_thread]);

  assign fw_free    = ~fw_valid | fw_done;
  assign take       = pending_valid & root_known & root_written & fw_free;
  assign queue_pop  = take & from_queue;
  assign queue_push = fill_in_valid & ~(take & ~from_queue);

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_read  <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + {1'b0, queue_push};
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // The free place at the write pointer is loaded with every fill that
  // arrives, and is kept only if the fill was not taken at once.
  always_ff @(posedge walk_clk) begin
    if (fill_in_valid) begin
      queue_thread[queue_write] <= fill_in_thread;
      queue_miss[queue_write]   <= fill_in_miss;
      queue_data[queue_write]   <= fill_in_data;
    end
  end

  // ==========================================================================
  // Fill write stage
  // ==========================================================================

  // Capture has the write port. After the first wait the thread's drain
  // ready drops for one cycle, which frees the port four cycles later.
  assign fw_conflict = (write_thread == fw_thread) & (fw_pos[0] ? write_odd : write_even);
  assign fw_done     = fw_valid & ~fw_conflict;

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      fw_valid  <= 1'b0;
      fw_waited <= 1'b0;
    end else if (take) begin
      fw_valid  <= 1'b1;
      fw_waited <= 1'b0;
    end else if (fw_done) begin
      fw_valid  <= 1'b0;
    end else if (fw_valid) begin
      fw_waited <= 1'b1;
    end
  end

  // The fields load whenever the stage is free, to keep the lookup result
  // off the enable of the data flops.
  always_ff @(posedge walk_clk) begin
    if (fw_free) begin
      fw_thread <= pending_thread;
      fw_pos    <= root_pos;
      fw_miss   <= pending_miss;
      fw_data   <= pending_data;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_guard
    assign fill_guard[t] = fw_valid & fw_conflict & ~fw_waited & (fw_thread == t);
  end

  assign fill_write        = fw_done;
  assign fill_write_thread = fw_thread;
  assign fill_write_odd    = fw_pos[0];
  assign fill_write_row    = fw_pos[ROW_BITS:1];
  assign fill_write_data   = fw_data;

  // ==========================================================================
  // Miss table and slice maps
  // ==========================================================================

  localparam int MAP_GROUP_LSB = 5;
  localparam int MAP_GROUPS    = SLICE_ENTRIES >> MAP_GROUP_LSB;

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                              placed_here;
    logic                              miss_here;
    logic                              fill_here;
    logic [MISS_IDS-1:0]               valid_here;
    logic [MISS_IDS-1:0]               busy_here;
    logic [MISS_IDS-1:0][POS_BITS-1:0] pos_here;
    logic [SLICE_ENTRIES-1:0]          root_here;
    logic [SLICE_ENTRIES-1:0]          filled_here;

    assign placed_here = (|verdict_defer) & (verdict_thread == t);
    assign miss_here   = miss_valid_q & (miss_thread_q == t);
    assign fill_here   = fw_done & (fw_thread == t);

    assign map_gate_enable[t] = placed_here | miss_here | (fw_valid & (fw_thread == t)) | ~rst_n;

    assign table_valid[t] = valid_here;
    assign miss_busy[t]   = busy_here;
    assign table_pos[t]   = pos_here;
    assign root_map[t]    = root_here;
    assign filled_map[t]  = filled_here;

    for (genvar m = 0; m < MISS_IDS; m++) begin : g_miss
      logic set0;
      logic set1;
      logic set_miss;
      logic release_entry;

      assign set0     = placed_here & verdict_defer[0] & verdict_root[0] & (verdict_miss[0] == m);
      assign set1     = placed_here & verdict_defer[1] & verdict_root[1] & (verdict_miss[1] == m);
      assign set_miss = miss_here & (miss_id_q == m);

      assign release_entry = fill_here & (fw_miss == m) & (pos_here[m] == fw_pos);

      // A root decided in the last cycle is entered one cycle late and is
      // counted as busy meanwhile, as is a replay miss being entered.
      assign busy_here[m] = valid_here[m] | set0 | set1 | set_miss;

      always_ff @(posedge map_clk[t]) begin
        if (!rst_n) begin
          valid_here[m] <= 1'b0;
        end else if (set0 || set1 || set_miss) begin
          valid_here[m] <= 1'b1;
        end else if (release_entry) begin
          valid_here[m] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (set_miss) begin
          pos_here[m] <= miss_pos_q;
        end else if (set1) begin
          pos_here[m] <= verdict_pos[1];
        end else if (set0) begin
          pos_here[m] <= verdict_pos[0];
        end
      end
    end

    // Root and filled flags are written one cycle after the decision, which
    // is still well before the walk can reach the entry. They are written
    // when a position is allocated, so they need no reset. Positions are
    // allocated in order, so each group of flags has a gate of its own that
    // opens only for a write into the group.
    logic [MAP_GROUPS-1:0] group_clk;

    for (genvar g = 0; g < MAP_GROUPS; g++) begin : g_group
      logic enable;

      assign enable = (placed_here & verdict_defer[0] & (verdict_pos[0][INDEX_BITS-1:MAP_GROUP_LSB] == g))
                    | (placed_here & verdict_defer[1] & (verdict_pos[1][INDEX_BITS-1:MAP_GROUP_LSB] == g))
                    | (miss_here & (miss_pos_q[INDEX_BITS-1:MAP_GROUP_LSB] == g))
                    | (fill_here & (fw_pos[INDEX_BITS-1:MAP_GROUP_LSB] == g));

      dq_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (group_clk[g])
      );
    end

    for (genvar p = 0; p < SLICE_ENTRIES; p++) begin : g_pos
      logic alloc0;
      logic alloc1;
      logic missed;
      logic filled_now;

      assign alloc0     = placed_here & verdict_defer[0] & (verdict_pos[0][INDEX_BITS-1:0] == p);
      assign alloc1     = placed_here & verdict_defer[1] & (verdict_pos[1][INDEX_BITS-1:0] == p);
      assign missed     = miss_here & (miss_pos_q[INDEX_BITS-1:0] == p);
      assign filled_now = fill_here & (fw_pos[INDEX_BITS-1:0] == p);

      always_ff @(posedge group_clk[p >> MAP_GROUP_LSB]) begin
        if (missed) begin
          root_here[p]   <= 1'b1;
          filled_here[p] <= 1'b0;
        end else if (alloc1) begin
          root_here[p]   <= verdict_root[1];
          filled_here[p] <= 1'b0;
        end else if (alloc0) begin
          root_here[p]   <= verdict_root[0];
          filled_here[p] <= 1'b0;
        end else if (filled_now) begin
          filled_here[p] <= 1'b1;
        end
      end
    end
  end


  // ==========================================================================
  // Walk select, cycle 1
  // ==========================================================================

  // The root and unfilled-root flags of the four positions from each send
  // pointer are looked up one cycle ahead, because the pointer moves by at
  // most two. A fill written in this cycle is folded in. A replay miss
  // moves the pointer elsewhere, so its lookup is redone before the thread
  // can be walked again.
  for (genvar t = 0; t < THREADS; t++) begin : g_look
    logic [INDEX_BITS-3:0] group;
    logic [INDEX_BITS-3:0] group_next;
    logic [7:0]            root_pair;
    logic [7:0]            waiting_pair;
    logic [3:0]            root_window;
    logic [3:0]            waiting_window;
    logic [3:0]            filling;

    assign group          = send_copy[t][INDEX_BITS-1:2];
    assign group_next     = group + (INDEX_BITS - 2)'(1);
    assign root_pair      = {root_map[t][4*group_next +: 4], root_map[t][4*group +: 4]};
    assign waiting_pair   = {root_map[t][4*group_next +: 4] & ~filled_map[t][4*group_next +: 4],
                             root_map[t][4*group +: 4] & ~filled_map[t][4*group +: 4]};
    assign root_window    = 4'(root_pair >> send_copy[t][1:0]);
    assign waiting_window = 4'(waiting_pair >> send_copy[t][1:0]);

    for (genvar k = 0; k < 4; k++) begin : g_offset
      assign filling[k] = fw_done
                        & (fw_thread == t)
                        & (fw_pos[INDEX_BITS-1:0] == INDEX_BITS'(send_copy[t][INDEX_BITS-1:0] + INDEX_BITS'(k)));
    end

    always_ff @(posedge clk) begin
      look_root[t]    <= root_window;
      look_waiting[t] <= waiting_window & ~filling;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        look_shift[t] <= 2'd0;
        look_valid[t] <= 1'b0;
      end else begin
        look_shift[t] <= chosen[t] ? walk_count : 2'd0;
        look_valid[t] <= ~(miss_valid_q & (miss_thread_q == t));
      end
    end
  end

  // An unfilled root and the written tail stop a thread's walk. A replay
  // miss stops it in the cycle it is applied. The written entries not yet
  // sent are counted, which keeps a pointer compare off the walk loop.
  for (genvar t = 0; t < THREADS; t++) begin : g_walk
    logic [ROW_BITS-1:0]    next_row;
    logic                   here_blocked;
    logic                   next_blocked;
    logic [UNSENT_BITS-1:0] written_here;
    logic [UNSENT_BITS-1:0] unsent_base;
    logic [UNSENT_BITS-1:0] unsent_one;
    logic [UNSENT_BITS-1:0] unsent_two;
    logic [UNSENT_BITS-1:0] unsent_reset;

    assign next_row = send_q[t][ROW_BITS:1] + ROW_BITS'(1);

    assign here_blocked = look_waiting[t][look_shift[t]];
    assign next_blocked = look_waiting[t][look_shift[t] + 2'd1];

    assign lane0_ok[t] = look_valid[t]
                       & (unsent_q[t] != UNSENT_BITS'(0))
                       & ~here_blocked
                       & ~(miss_valid_q & (miss_thread_q == t));
    assign lane1_ok[t] = lane0_ok[t] & (|unsent_q[t][UNSENT_BITS-1:1]) & ~next_blocked;

    assign walk_root[t] = {look_root[t][look_shift[t] + 2'd1], look_root[t][look_shift[t]]};

    assign written_here = (write_thread == t) ? {(UNSENT_BITS - 2)'(0), {1'b0, write_even} + {1'b0, write_odd}} : UNSENT_BITS'(0);
    assign unsent_base  = unsent_q[t] + written_here;
    assign unsent_one   = unsent_base - UNSENT_BITS'(1);
    assign unsent_two   = unsent_base - UNSENT_BITS'(2);
    assign unsent_reset = written_tail[t] + written_here - miss_pos_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unsent_q[t] <= UNSENT_BITS'(0);
      end else if (miss_valid_q && (miss_thread_q == t)) begin
        unsent_q[t] <= unsent_reset;
      end else if (chosen[t]) begin
        unsent_q[t] <= lane1_ok[t] ? unsent_two : unsent_one;
      end else begin
        unsent_q[t] <= unsent_base;
      end
    end
  end

  assign stall     = |skid_lane;
  assign yield_due = yield_count_q >= cfg_yield;

  // The thread to switch to is picked one cycle ahead, so that a switch
  // costs no cycle and the pick stays off the send pointer loop.
  assign walk_onehot      = THREADS'(1) << walk_thread_q;
  assign candidate_onehot = THREADS'(1) << candidate_q;
  assign walk_ok          = |(lane0_ok & walk_onehot);
  assign candidate_ok     = |(lane0_ok & candidate_onehot);

  assign switch_thread = candidate_valid_q & candidate_ok & (~walk_ok | yield_due);
  assign select_onehot = switch_thread ? candidate_onehot : walk_onehot;
  assign go            = (switch_thread | walk_ok) & ~stall;
  assign chosen        = select_onehot & {THREADS{go}};

  assign select     = switch_thread ? candidate_q : walk_thread_q;
  assign walk_lanes = {|(chosen & lane1_ok), go};
  assign walk_pos   = send_q[select];
  assign walk_count = {1'b0, walk_lanes[0]} + {1'b0, walk_lanes[1]};
  assign yield_one  = (yield_count_q == 8'hFF) ? 8'hFF : yield_count_q + 8'd1;
  assign yield_two  = (yield_count_q >= 8'hFE) ? 8'hFF : yield_count_q + 8'd2;
  assign yield_next = switch_thread ? {6'd0, walk_count} : (walk_lanes[1] ? yield_two : yield_one);

  assign pick_stay   = round_robin(walk_thread_q, lane0_ok);
  assign pick_switch = round_robin(candidate_q, lane0_ok);

  // An idle walk waits on the thread that a fill is written for, so that
  // the root can go out in the cycle after the write.
  assign park = ~walk_ok & ~switch_thread & fw_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_thread_q <= 2'd0;
      yield_count_q <= 8'd0;
    end else if (go) begin
      walk_thread_q <= select;
      yield_count_q <= yield_next;
    end else if (park) begin
      walk_thread_q <= fw_thread;
      yield_count_q <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_q       <= 2'd0;
    end else if (go && switch_thread) begin
      candidate_valid_q <= pick_switch[2];
      candidate_q       <= pick_switch[1:0];
    end else begin
      candidate_valid_q <= pick_stay[2];
      candidate_q       <= pick_stay[1:0];
    end
  end

  // A copy of each send pointer drives the lookups, which keeps their
  // fanout off the walk loop.
  for (genvar t = 0; t < THREADS; t++) begin : g_send
    logic [POS_BITS-1:0] advanced;

    assign advanced = send_q[t] + (lane1_ok[t] ? POS_BITS'(2) : POS_BITS'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_q[t]    <= '0;
        send_copy[t] <= '0;
      end else if (miss_valid_q && (miss_thread_q == t)) begin
        send_q[t]    <= miss_pos_q;
        send_copy[t] <= miss_pos_q;
      end else if (chosen[t]) begin
        send_q[t]    <= advanced;
        send_copy[t] <= advanced;
      end
    end
  end

  // Each bank takes its read rows straight from its own send pointer, so
  // that only the read enables wait for the thread select. Even and odd
  // halves are addressed apart, and a pair that starts at an odd position
  // reads the next row of the even half.
  for (genvar t = 0; t < THREADS; t++) begin : g_read
    assign read_even[t]     = chosen[t] & (send_q[t][0] ? lane1_ok[t] : 1'b1);
    assign read_odd[t]      = chosen[t] & (send_q[t][0] ? 1'b1 : lane1_ok[t]);
    assign read_even_row[t] = send_q[t][0] ? g_walk[t].next_row : send_q[t][ROW_BITS:1];
    assign read_odd_row[t]  = send_q[t][ROW_BITS:1];
  end

  // ==========================================================================
  // Read stage, cycle 2
  // ==========================================================================

  assign s2_kill = miss_valid_q & (s2_thread == miss_thread_q);

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      s2_lane <= 2'b00;
    end else if (!stall) begin
      s2_lane <= walk_lanes;
    end else if (s2_kill) begin
      s2_lane <= 2'b00;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (go) begin
      s2_thread <= select;
      s2_pos    <= walk_pos;
      s2_root   <= walk_root[select];
    end
  end

  assign data_thread = s2_thread;

  // ==========================================================================
  // Data stage, cycle 3
  // ==========================================================================

  assign s3_kill = miss_valid_q & (s3_thread == miss_thread_q);

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      s3_lane <= 2'b00;
    end else if (!stall) begin
      s3_lane <= s2_kill ? 2'b00 : s2_lane;
    end else if (s3_kill) begin
      s3_lane <= 2'b00;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (!stall && (|s2_lane)) begin
      s3_thread <= s2_thread;
      s3_pos    <= s2_pos;
      s3_root   <= s2_root;
      s3_even   <= read_even_data;
      s3_odd    <= read_odd_data;
    end
  end

  assign format_entry0 = s3_pos[0] ? s3_odd : s3_even;
  assign format_entry1 = s3_pos[0] ? s3_even : s3_odd;
  assign format_tag0   = {s3_root[0], s3_pos};
  assign format_tag1   = {s3_root[1], s3_pos + POS_BITS'(1)};

  // ==========================================================================
  // Replay output, cycle 4
  // ==========================================================================

  // Every replay output holds while replay_ready is low, also an empty one,
  // except that a replay miss removes its thread's pair. replay_ready is
  // used only at the output and skid registers. The earlier stages stop one
  // cycle later on the registered skid flag, and the skid register takes
  // the pair that was already on its way.
  assign out_kill  = miss_valid_q & (|out_lane) & (replay_thread == miss_thread_q);
  assign skid_kill = miss_valid_q & (skid_thread == miss_thread_q);
  assign incoming  = ~stall & (|s3_lane) & ~s3_kill;
  assign skid_live = (|skid_lane) & ~skid_kill;
  assign out_load  = replay_ready & (skid_live | incoming);
  assign skid_load = ~replay_ready & incoming;

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      out_lane  <= 2'b00;
      skid_lane <= 2'b00;
    end else if (!replay_ready) begin
      out_lane  <= out_kill ? 2'b00 : out_lane;
      skid_lane <= skid_live ? skid_lane : (incoming ? s3_lane : 2'b00);
    end else if (skid_live) begin
      out_lane  <= skid_lane;
      skid_lane <= 2'b00;
    end else begin
      out_lane  <= incoming ? s3_lane : 2'b00;
      skid_lane <= 2'b00;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (out_load) begin
      replay_thread <= skid_live ? skid_thread : s3_thread;
      replay_entry0 <= skid_live ? skid_entry0 : format_entry0;
      replay_entry1 <= skid_live ? skid_entry1 : format_entry1;
      replay_tag0   <= skid_live ? skid_tag0 : format_tag0;
      replay_tag1   <= skid_live ? skid_tag1 : format_tag1;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (skid_load) begin
      skid_thread <= s3_thread;
      skid_entry0 <= format_entry0;
      skid_entry1 <= format_entry1;
      skid_tag0   <= format_tag0;
      skid_tag1   <= format_tag1;
    end
  end

  assign replay_valid = out_lane & {2{rst_n}};

  // ==========================================================================
  // Clock gate enable
  // ==========================================================================

  assign walk_gate_enable = (|lane0_ok)
                          | (|s2_lane)
                          | (|s3_lane)
                          | (|out_lane)
                          | (|skid_lane)
                          | fill_in_valid
                          | from_queue
                          | fw_valid
                          | miss_valid_q
                          | ~rst_n;

  // ==========================================================================
  // Replayed entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replayed_q <= 2'b00;
    end else begin
      replayed_q <= replay_ready ? out_lane : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (|out_lane) begin
      replayed_thread_q <= replay_thread;
    end
  end

  assign replayed        = replayed_q;
  assign replayed_thread = replayed_thread_q;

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
  // Round robin
  // ==========================================================================

  // The first eligible thread after the given one, with a found flag on top
  function automatic logic [2:0] round_robin(input logic [1:0] after, input logic [THREADS-1:0] eligible);
    logic [2:0] found;
    found = {1'b0, after};
    for (int k = THREADS - 1; k >= 1; k--) begin
      if (eligible[2'(after + 2'(k))]) begin
        found = {1'b1, 2'(after + 2'(k))};
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && assertion_enable) begin
      assert (!miss_valid_q || (miss_pos_q == head[miss_thread_q]))
        else $error("replay miss at position %0d, head is %0d", miss_pos_q, head[miss_thread_q]);
      assert (!miss_valid_q || !table_valid[miss_thread_q][miss_id_q])
        else $error("replay miss reuses miss ID %0d while in use", miss_id_q);
      assert (!retire_valid[0]
              || ({(POS_BITS - 2)'(0), retire_valid[0]} + {(POS_BITS - 2)'(0), retire_valid[1]}
                  <= POS_BITS'(send_q[retire_thread] - head[retire_thread])))
        else $error("retire passes the send pointer of thread %0d", retire_thread);
      for (int t = 0; t < THREADS; t++) begin
        assert (unsent_q[t] == UNSENT_BITS'(written_tail[t] - send_q[t]))
          else $error("thread %0d: unsent count out of step with the pointers", t);
      end
      assert (queue_count + {2'b00, queue_push} - {2'b00, queue_pop} <= 3'(FILL_QUEUE))
        else $error("fill queue overflow");
      assert (!fill_in_valid || from_queue || take || (queue_count < 3'(FILL_QUEUE)))
        else $error("fill input register lost");
      assert (!fill_in_valid || miss_busy[fill_in_thread][fill_in_miss])
        else $error("fill of thread %0d miss ID %0d has no root", fill_in_thread, fill_in_miss);
    end
  end

endmodule
