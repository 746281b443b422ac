// ============================================================================
// dq_model.sv: reference model of the Wakefield-DQ ports
// ============================================================================

package dq_model_pkg;

  // ==========================================================================
  // Port formats
  // ==========================================================================

  localparam int THREADS       = 4;
  localparam int REGISTERS     = 64;
  localparam int MISS_IDS      = 8;
  localparam int ROOT_RESERVE  = 8;
  localparam int COUNTER_KINDS = 4;

  localparam int KIND_DEFERRED = 0;
  localparam int KIND_REPLAYED = 1;
  localparam int KIND_HELD     = 2;
  localparam int KIND_HITS     = 3;

  // Latencies and bounds
  localparam int FILL_RELEASE_CYCLES = 8;
  localparam int FILL_TO_REPLAY_MAX  = 7;
  localparam int CHECK_LATENCY       = 4;
  localparam int VERDICT_LATENCY     = 2;
  localparam int ENTRY_LATENCY       = 3;

  // Accepted store-check sizes
  localparam int CAM_MIN = 32;
  localparam int CAM_MAX = 64;

  // Sizes of the simulated block, which DQ_DEEP selects
`ifdef DQ_DEEP
  localparam int        BANK_ENTRIES  = 512;
  localparam int        STORE_ENTRIES = 64;
  localparam bit [31:0] ID_RESET      = 32'h5744_0101;
`else
  localparam int        BANK_ENTRIES  = 256;
  localparam int        STORE_ENTRIES = 32;
  localparam bit [31:0] ID_RESET      = 32'h5744_0002;
`endif

  // A slice position is a bank index with a wrap bit above it
  localparam int INDEX_BITS = $clog2(BANK_ENTRIES);
  localparam int POS_BITS   = INDEX_BITS + 1;
  localparam int POS_RANGE  = 2 * BANK_ENTRIES;

  typedef bit [INDEX_BITS-1:0] index_t;
  typedef bit [POS_BITS-1:0]   pos_t;
  typedef bit [POS_BITS:0]     replay_tag_t;

  // Release bound for a fill that met other fills or captures, where the
  // interface gives none. It covers a full fill queue that waits for the
  // write ports.
  localparam int FILL_RELEASE_BUSY = 48;

  // A fill follows its root's verdict (D+2) and the root's entry is written
  // in D+4, so the head of the fill queue waits at most two cycles for it
  localparam int FILL_ROOT_WAIT = 2;

  // drain_ready of an enabled thread after core_rst_n rises, fabric running
  localparam int CONFIG_AFTER_RESET = 20;

  // CTRL at reset, and its defined bits
  localparam bit [31:0] CTRL_RESET = 32'h0000_40F0;
  localparam bit [31:0] CTRL_MASK  = 32'h0000_FFF1;

  // The unit may count an event a few cycles before or after the cycle in
  // which the bench sees it, and reads the copy of freeze in that cycle and
  // the next. Every cycle of this window decides whether the event counts.
  localparam int COUNT_EARLY = 3;
  localparam int COUNT_LATE  = 5;

  typedef struct packed {
    bit [2:0] miss;
    bit       root;
    bit       store;
    bit       mem_base;
    bit       src2_valid;
    bit [5:0] src2;
    bit       src1_valid;
    bit [5:0] src1;
    bit       src0_valid;
    bit [5:0] src0;
    bit       dest_valid;
    bit [5:0] dest;
  } drain_tag_t;

  typedef struct packed {
    bit [1:0]            defer;
    bit [1:0]            hold;
    bit [5:0]            poison;
    bit [2*POS_BITS-1:0] age;
  } verdict_t;

  typedef struct packed {
    bit        hit;
    bit        fwd;
    bit [63:0] data;
  } check_result_t;

  typedef enum bit [1:0] {
    MISS_FREE,
    MISS_USED,
    MISS_FILLED
  } miss_state_t;

  typedef struct {
    bit          live;
    bit          captured;
    longint      capture_cycle;
    bit [127:0]  entry;
    drain_tag_t  tag;
    bit          is_root;
    bit [2:0]    miss_id;
    bit          filled;
    longint      fill_cycle;
    longint      fill_visible;
    bit [63:0]   fill_data;
    bit          is_store;
    bit          in_cam;
    longint      cam_cycle;
    bit          addr_known;
    bit          data_known;
    bit [39:0]   addr;
    bit [7:0]    mask;
    bit [63:0]   data;
    bit          sent;
    bit          counted;
  } slot_t;

  typedef struct {
    miss_state_t state;
    pos_t        pos;
    longint      bind_cycle;
    bit          busy;
  } miss_entry_t;

  typedef struct {
    int        thread;
    int        miss;
    bit [63:0] data;
    longint    cycle;
  } pending_fill_t;

  typedef struct {
    int       thread;
    int       lane;
    pos_t     pos;
    bit [2:0] poison;
    bit       src1_valid;
  } entry_due_t;

  // Values that the core domain's copy of freeze may have, from a cycle on
  typedef struct {
    longint from;
    bit     may_clear;
    bit     may_set;
  } freeze_span_t;

  // ==========================================================================
  // Position arithmetic
  // ==========================================================================

  function automatic pos_t pos_add(pos_t pos, int n);
    return pos_t'((int'(pos) + n) & (POS_RANGE - 1));
  endfunction

  function automatic int pos_distance(pos_t from_pos, pos_t to_pos);
    return (int'(to_pos) - int'(from_pos)) & (POS_RANGE - 1);
  endfunction

  // A position is older than an age when it lies up to a bank's entries
  // before it
  function automatic bit pos_older(pos_t pos, pos_t age);
    int distance;
    distance = pos_distance(pos, age);
    return distance >= 1 && distance <= BANK_ENTRIES;
  endfunction

  function automatic bit [2:0] tag_src_valid(drain_tag_t tag);
    return {tag.src2_valid, tag.src1_valid, tag.src0_valid};
  endfunction

  function automatic bit [5:0] tag_src(drain_tag_t tag, int k);
    case (k)
      0:       return tag.src0;
      1:       return tag.src1;
      default: return tag.src2;
    endcase
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class dq_model;

    // Tracker
    bit          poison [THREADS][REGISTERS];
    pos_t        index  [THREADS][REGISTERS];

    // Slices
    slot_t       slot [THREADS][BANK_ENTRIES];
    pos_t        tail [THREADS];
    pos_t        head [THREADS];
    pos_t        walk [THREADS];

    // Replay miss window
    bit          discard_open  [THREADS];
    longint      discard_cycle [THREADS];
    pos_t        discard_walk  [THREADS];

    // Miss table, and the fill queue in order
    miss_entry_t   miss_table [THREADS][MISS_IDS];
    pending_fill_t fill_queue [$];
    longint        last_fill_cycle;
    longint        fill_head_cycle;

    // Memory after the completed stores, by doubleword. A core reset of the
    // unit leaves it as it is.
    bit [63:0]     memory       [bit [36:0]];
    bit [7:0]      memory_known [bit [36:0]];

    // Store check
    int          cam_used;
    int          cam_lo;
    int          cam_hi;
    longint      capture_cycle [THREADS];

    // Entries due three cycles after their drain
    entry_due_t  entry_due [longint][$];

    // Last drain of each thread with a lane held by the decision rules, and
    // the last one where that depends on an unknown
    longint      held_sure  [THREADS];
    longint      held_maybe [THREADS];

    // Counters as a range. The high count takes every event that the unit
    // may count, the low count only those that it must count and, for
    // replays, that issue kept.
    longint unsigned count     [THREADS][COUNTER_KINDS];
    longint unsigned count_low [THREADS][COUNTER_KINDS];

    // Events that no counter took, and events that it may have taken
    longint unsigned frozen_events [THREADS][COUNTER_KINDS];
    longint unsigned unsure_events [THREADS][COUNTER_KINDS];

    // CTRL as the fabric holds it, and the core domain's copy of freeze
    bit [31:0]    ctrl;
    freeze_span_t freeze_spans [$];

    // A size of zero leaves it to be learned within the accepted range
    function new(int store_entries);
      cam_lo      = store_entries > 0 ? store_entries : CAM_MIN;
      cam_hi      = store_entries > 0 ? store_entries : CAM_MAX;
      ctrl        = CTRL_RESET;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset_core();
      slot_t empty_slot;
      empty_slot = '{default: 0};
      for (int t = 0; t < THREADS; t++) begin
        for (int r = 0; r < REGISTERS; r++) begin
          poison[t][r] = 0;
          index[t][r]  = 0;
        end
        for (int i = 0; i < BANK_ENTRIES; i++)
          slot[t][i] = empty_slot;
        tail[t]          = 0;
        head[t]          = 0;
        walk[t]          = 0;
        discard_open[t]  = 0;
        discard_cycle[t] = 0;
        discard_walk[t]  = 0;
        capture_cycle[t] = -100;
        held_sure[t]     = -100;
        held_maybe[t]    = -100;
        for (int m = 0; m < MISS_IDS; m++)
          miss_table[t][m] = '{state: MISS_FREE, pos: 0, bind_cycle: 0, busy: 0};
        for (int k = 0; k < COUNTER_KINDS; k++) begin
          count[t][k]     = 0;
          count_low[t][k] = 0;
        end
      end
      cam_used        = 0;
      last_fill_cycle = -100;
      fill_head_cycle = 0;
      fill_queue.delete();
      entry_due.delete();
      freeze_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Freeze
    // ------------------------------------------------------------------------

    function freeze_span_t freeze_last();
      if (freeze_spans.size() == 0)
        return '{from: 0, may_clear: 1, may_set: 0};
      return freeze_spans[freeze_spans.size() - 1];
    endfunction

    function void freeze_push(longint from, bit may_clear, bit may_set);
      while (freeze_spans.size() > 1 && freeze_spans[1].from < from - 64)
        void'(freeze_spans.pop_front());
      freeze_spans.push_back('{from: from, may_clear: may_clear, may_set: may_set});
    endfunction

    // A core reset clears the copy until the next one lands. A copy still
    // in flight keeps its value possible.
    function void freeze_reset();
      freeze_span_t last;
      last = freeze_last();
      freeze_spans.delete();
      freeze_spans.push_back('{from: -1000, may_clear: 1, may_set: last.may_set | ctrl[0]});
    endfunction

    // A copy of this value may land from this cycle on
    function void freeze_copy(longint from, bit value);
      freeze_span_t last;
      last = freeze_last();
      freeze_push(from, last.may_clear | !value, last.may_set | value);
    endfunction

    // Every copy has landed, so the core holds the fabric's freeze
    function void freeze_settle(longint from);
      freeze_push(from, !ctrl[0], ctrl[0]);
    endfunction

    // Values of the copy over the cycles that decide an event of this cycle
    function void freeze_window(longint cycle, output bit may_clear, output bit may_set);
      longint first;
      longint last;
      int     k;
      first     = cycle - COUNT_EARLY;
      last      = cycle + COUNT_LATE;
      may_clear = 0;
      may_set   = 0;
      k         = 0;
      for (int j = 0; j < freeze_spans.size(); j++)
        if (freeze_spans[j].from <= first)
          k = j;
      for (int j = k; j < freeze_spans.size() && freeze_spans[j].from <= last; j++) begin
        may_clear |= freeze_spans[j].may_clear;
        may_set   |= freeze_spans[j].may_set;
      end
    endfunction

    // Count n events of a kind. Returns 1 when they surely count.
    function bit count_event(int t, int kind, longint cycle, int n = 1);
      bit may_clear;
      bit may_set;
      freeze_window(cycle, may_clear, may_set);
      if (may_clear)
        count[t][kind] += n;
      if (may_clear && !may_set) begin
        if (kind != KIND_REPLAYED)
          count_low[t][kind] += n;
        return 1;
      end
      if (may_set && !may_clear)
        frozen_events[t][kind] += n;
      else
        unsure_events[t][kind] += n;
      return 0;
    endfunction

    // A counter read with the core quiet gives the count that the range
    // left open
    function bit learn_count(int t, int kind, longint unsigned value);
      if (value < count_low[t][kind] || value > count[t][kind])
        return 0;
      count[t][kind]     = value;
      count_low[t][kind] = value;
      return 1;
    endfunction

    function void clear_event_tallies();
      for (int t = 0; t < THREADS; t++)
        for (int k = 0; k < COUNTER_KINDS; k++) begin
          frozen_events[t][k] = 0;
          unsure_events[t][k] = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    function int live_count(int t);
      return pos_distance(head[t], tail[t]);
    endfunction

    function int free_count(int t);
      return BANK_ENTRIES - live_count(t);
    endfunction

    function bit pos_live(int t, pos_t pos);
      return pos_distance(head[t], pos) < live_count(t);
    endfunction

    // A fill release still pending at this cycle may or may not have happened
    function bit miss_uncertain(int t, int m, longint cycle);
      miss_entry_t e;
      e = miss_table[t][m];
      if (e.state != MISS_FILLED)
        return 0;
      if (cycle <= e.bind_cycle + FILL_RELEASE_CYCLES)
        return 1;
      return e.busy && cycle <= e.bind_cycle + FILL_RELEASE_BUSY;
    endfunction

    // Settle releases whose bound has passed
    function void age_miss_table(longint cycle);
      for (int t = 0; t < THREADS; t++)
        for (int m = 0; m < MISS_IDS; m++)
          if (miss_table[t][m].state == MISS_FILLED && !miss_uncertain(t, m, cycle))
            miss_table[t][m].state = MISS_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Drain decision
    // ------------------------------------------------------------------------

    // One verdict for one reading of the unknowns: the CAM size, for each
    // lane whether a pending fill release counts as done, and whether the
    // drain falls in the hold shadow. The holds that the rules give without
    // the shadow are returned in own_hold.
    function verdict_t decide(int t, bit [1:0] valid, drain_tag_t tag [2],
                              int cam_size, bit [1:0] released, bit shadow, longint cycle,
                              output bit [1:0] own_hold);
      verdict_t   verdict;
      pos_t       next_pos;
      int         free_after;
      int         cam_after;
      bit         lane0_deferred;
      bit         lane0_held;
      drain_tag_t lane0_tag;

      verdict        = '0;
      own_hold       = '0;
      next_pos       = tail[t];
      free_after     = free_count(t);
      cam_after      = cam_used;
      lane0_deferred = 0;
      lane0_held     = 0;
      lane0_tag      = tag[0];

      for (int lane = 0; lane < 2; lane++) begin
        drain_tag_t lt;
        bit [2:0]   src_poisoned;
        bit         dest_poisoned;
        bit         wants;
        bit         hold;
        int         ready_sources;

        if (!valid[lane])
          continue;
        lt = tag[lane];

        // Poison of sources and destination
        for (int k = 0; k < 3; k++) begin
          bit [5:0] r;
          r = tag_src(lt, k);
          src_poisoned[k] = tag_src_valid(lt)[k] &&
                            (poison[t][r] ||
                             (lane == 1 && lane0_deferred && lane0_tag.dest_valid && lane0_tag.dest == r));
        end
        dest_poisoned = lt.dest_valid &&
                        (poison[t][lt.dest] ||
                         (lane == 1 && lane0_deferred && lane0_tag.dest_valid && lane0_tag.dest == lt.dest));

        wants = lt.root || lt.store || (|src_poisoned) || dest_poisoned;

        ready_sources = 0;
        for (int k = 0; k < 3; k++)
          if (tag_src_valid(lt)[k] && !src_poisoned[k] && !(k == 0 && lt.mem_base))
            ready_sources++;

        // Holds
        hold = 0;
        if (wants) begin
          if (ready_sources > 1)
            hold = 1;
          if (!lt.root && free_after < ROOT_RESERVE + 1)
            hold = 1;
          if (lt.root) begin
            miss_state_t s;
            s = miss_table[t][lt.miss].state;
            if (s == MISS_USED)
              hold = 1;
            if (s == MISS_FILLED && miss_uncertain(t, lt.miss, cycle) && !released[lane])
              hold = 1;
            if (free_after == 0)
              hold = 1;
            if (lane == 1 && lane0_deferred && lane0_tag.root && lane0_tag.miss == lt.miss)
              hold = 1;
          end
          if (lt.store && cam_after >= cam_size)
            hold = 1;
        end
        if (lane == 1 && lane0_held)
          hold = 1;

        verdict.poison[lane*3 +: 3] = src_poisoned;
        own_hold[lane] = hold;
        if (hold || shadow) begin
          verdict.hold[lane] = 1;
          verdict.age[lane*POS_BITS +: POS_BITS] = next_pos;
        end else if (wants) begin
          verdict.defer[lane] = 1;
          verdict.age[lane*POS_BITS +: POS_BITS] = next_pos;
          next_pos = pos_add(next_pos, 1);
          free_after--;
          if (lt.store)
            cam_after++;
        end else begin
          verdict.age[lane*POS_BITS +: POS_BITS] = next_pos;
        end

        // Lane 1 sees lane 0 as it was decided, and a shadow hold of lane 0
        // does not count as a hold of its own
        if (lane == 0) begin
          lane0_deferred = verdict.defer[0];
          lane0_held     = own_hold[0];
        end
      end
      return verdict;
    endfunction

    // Whether the CAM size can change this pair's verdict
    function bit cam_matters(bit [1:0] valid, drain_tag_t tag [2]);
      int stores;
      stores = 0;
      for (int lane = 0; lane < 2; lane++)
        if (valid[lane] && tag[lane].store)
          stores++;
      return stores > 0 && cam_lo != cam_hi && cam_used + stores > cam_lo;
    endfunction

    // Hold shadow of a drain in this cycle: 0 none, 1 certain, 2 either
    function int shadow_state(int t, longint cycle);
      if (cycle - held_sure[t] == 1 || cycle - held_sure[t] == 2)
        return 1;
      if (cycle - held_maybe[t] == 1 || cycle - held_maybe[t] == 2)
        return 2;
      return 0;
    endfunction

    // Every reading of the unknowns that gives the verdict seen. Returns the
    // number of readings that match, narrows the CAM size, settles fill
    // releases that the verdict proves and records the drain's own holds.
    function int match_verdict(int t, bit [1:0] valid, drain_tag_t tag [2],
                               verdict_t seen, longint cycle, output verdict_t expected);
      int       found;
      int       size_lo;
      int       size_hi;
      int       match_lo;
      int       match_hi;
      bit [1:0] release_seen;
      bit [1:0] uncertain;
      bit [1:0] own_hold;
      int       shadow_now;
      bit       some_held;
      bit       some_clear;

      found        = 0;
      match_lo     = CAM_MAX + 1;
      match_hi     = 0;
      uncertain    = '0;
      release_seen = '0;
      for (int lane = 0; lane < 2; lane++)
        uncertain[lane] = valid[lane] && tag[lane].root && miss_uncertain(t, tag[lane].miss, cycle);

      size_lo    = cam_lo;
      size_hi    = cam_matters(valid, tag) ? cam_hi : cam_lo;
      shadow_now = shadow_state(t, cycle);
      some_held  = 0;
      some_clear = 0;
      expected   = decide(t, valid, tag, cam_lo, 2'b00, shadow_now == 1, cycle, own_hold);
      if (own_hold != 0 && shadow_now != 1)
        some_held = 1;
      else
        some_clear = 1;

      for (int shadow = 0; shadow < 2; shadow++)
        for (int size = size_lo; size <= size_hi; size++)
          for (int r = 0; r < 4; r++) begin
            verdict_t v;
            if ((2'(r) & ~uncertain) != 0 || (shadow_now != 2 && shadow != shadow_now))
              continue;
            v = decide(t, valid, tag, size, 2'(r), shadow[0], cycle, own_hold);
            if (v != seen)
              continue;
            if (found == 0) begin
              some_held  = 0;
              some_clear = 0;
            end
            found++;
            expected = v;
            if (own_hold != 0 && !shadow[0])
              some_held = 1;
            else
              some_clear = 1;
            if (size < match_lo)
              match_lo = size;
            if (size > match_hi)
              match_hi = size;
            for (int lane = 0; lane < 2; lane++)
              if (r[lane] && v.defer[lane])
                release_seen[lane] = 1;
          end

      if (found > 0 && size_hi != size_lo) begin
        cam_lo = match_lo;
        cam_hi = (match_hi == size_hi) ? cam_hi : match_hi;
      end
      for (int lane = 0; lane < 2; lane++)
        if (release_seen[lane])
          miss_table[t][tag[lane].miss].state = MISS_FREE;

      // A drain inside the shadow does not extend it, whatever held it
      if (some_held && !some_clear)
        held_sure[t] = cycle;
      else if (some_held)
        held_maybe[t] = cycle;
      return found;
    endfunction

    // ------------------------------------------------------------------------
    // State changes of one cycle
    // ------------------------------------------------------------------------

    // Retire: positions freed, CAM entries freed, poison cleared
    function void retire(int t, int n);
      for (int i = 0; i < n; i++) begin
        pos_t q;
        q = head[t];
        if (slot[t][index_t'(q)].in_cam)
          cam_used--;
        slot[t][index_t'(q)].live   = 0;
        slot[t][index_t'(q)].in_cam = 0;
        for (int r = 0; r < REGISTERS; r++)
          if (poison[t][r] && index[t][r] == q)
            poison[t][r] = 0;
        head[t] = pos_add(head[t], 1);
      end
    endfunction

    // Deferral: positions, CAM entries, tracker sets, miss table
    function void commit_drain(int t, bit [1:0] valid, drain_tag_t tag [2],
                               verdict_t v, longint cycle);
      for (int lane = 0; lane < 2; lane++) begin
        drain_tag_t lt;
        pos_t       p;
        bit [2:0]   poisoned;
        if (!valid[lane])
          continue;
        if (v.hold[lane])
          void'(count_event(t, KIND_HELD, cycle));
        if (!v.defer[lane])
          continue;
        lt       = tag[lane];
        p        = tail[t];
        poisoned = v.poison[lane*3 +: 3];
        void'(count_event(t, KIND_DEFERRED, cycle));

        slot[t][index_t'(p)] = '{default: 0};
        slot[t][index_t'(p)].live     = 1;
        slot[t][index_t'(p)].tag      = lt;
        slot[t][index_t'(p)].is_root  = lt.root;
        slot[t][index_t'(p)].miss_id  = lt.miss;
        slot[t][index_t'(p)].is_store = lt.store;
        if (lt.store) begin
          slot[t][index_t'(p)].in_cam    = 1;
          slot[t][index_t'(p)].cam_cycle = cycle;
          cam_used++;
        end
        tail[t] = pos_add(tail[t], 1);

        // Tracker
        if (lt.dest_valid) begin
          poison[t][lt.dest] = 1;
          index[t][lt.dest]  = p;
        end
        for (int k = 0; k < 3; k++)
          if (poisoned[k]) begin
            poison[t][tag_src(lt, k)] = 1;
            index[t][tag_src(lt, k)]  = p;
          end

        if (lt.root)
          miss_table[t][lt.miss] = '{state: MISS_USED, pos: p, bind_cycle: 0, busy: 0};

        entry_due[cycle + ENTRY_LATENCY].push_back('{thread: t, lane: lane, pos: p,
                                                     poison: poisoned, src1_valid: lt.src1_valid});
      end
    endfunction

    // Late entry: content, and a store's address and data
    function void commit_entries(longint cycle, bit [127:0] entry [2]);
      if (!entry_due.exists(cycle))
        return;
      for (int i = 0; i < entry_due[cycle].size(); i++) begin
        entry_due_t d;
        index_t     s;
        d = entry_due[cycle][i];
        s = index_t'(d.pos);
        if (!slot[d.thread][s].live || slot[d.thread][s].captured)
          continue;
        slot[d.thread][s].captured      = 1;
        slot[d.thread][s].capture_cycle = cycle;
        slot[d.thread][s].entry         = entry[d.lane];
        if (slot[d.thread][s].is_store) begin
          slot[d.thread][s].addr_known = !d.poison[0];
          slot[d.thread][s].data_known = d.src1_valid && !d.poison[1];
          slot[d.thread][s].addr       = entry[d.lane][103:64];
          slot[d.thread][s].mask       = entry[d.lane][111:104];
          slot[d.thread][s].data       = entry[d.lane][63:0];
        end
        capture_cycle[d.thread] = cycle;
        drain_fills(cycle);
        for (int m = 0; m < MISS_IDS; m++)
          if (miss_table[d.thread][m].state == MISS_FILLED &&
              cycle <= miss_table[d.thread][m].bind_cycle + FILL_RELEASE_CYCLES) begin
            pos_t q;
            q = miss_table[d.thread][m].pos;
            miss_table[d.thread][m].busy = 1;
            slot[d.thread][index_t'(q)].fill_visible = miss_table[d.thread][m].bind_cycle +
                                                       FILL_RELEASE_BUSY + 1;
          end
      end
      entry_due.delete(cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Fills
    // ------------------------------------------------------------------------

    function void bind_fill(int t, int m, bit [63:0] data, longint cycle, bit busy);
      pos_t p;
      p = miss_table[t][m].pos;
      slot[t][index_t'(p)].filled       = 1;
      slot[t][index_t'(p)].fill_data    = data;
      slot[t][index_t'(p)].fill_cycle   = cycle;
      slot[t][index_t'(p)].fill_visible = cycle + (busy ? FILL_RELEASE_BUSY : FILL_RELEASE_CYCLES) + 1;
      miss_table[t][m].state      = MISS_FILLED;
      miss_table[t][m].bind_cycle = cycle;
      miss_table[t][m].busy       = busy;
    endfunction

    // The queue head waits for its root to be decided and its entry written,
    // and every fill behind it waits too
    function bit fill_can_bind(pending_fill_t f);
      miss_entry_t e;
      e = miss_table[f.thread][f.miss];
      return e.state == MISS_USED && slot[f.thread][index_t'(e.pos)].captured;
    endfunction

    function void drain_fills(longint cycle);
      while (fill_queue.size() > 0 && fill_can_bind(fill_queue[0])) begin
        pending_fill_t f;
        bit            busy;
        f    = fill_queue.pop_front();
        busy = f.cycle != cycle || (cycle - last_fill_cycle) <= FILL_RELEASE_CYCLES;
        bind_fill(f.thread, f.miss, f.data, cycle, busy);
        last_fill_cycle = cycle;
        fill_head_cycle = cycle;
      end
    endfunction

    // A fill is sent only for a miss that the unit holds as an unfilled root,
    // once. Returns an empty string when the fill keeps that rule.
    function string fill(int t, int m, bit [63:0] data, longint cycle);
      string message;
      message = "";
      if (miss_table[t][m].state != MISS_USED)
        message = $sformatf("fill of thread %0d miss %0d with no unfilled root in the unit", t, m);
      foreach (fill_queue[k])
        if (fill_queue[k].thread == t && fill_queue[k].miss == m)
          message = $sformatf("second fill of thread %0d miss %0d while the first waits", t, m);
      if (fill_queue.size() == 0)
        fill_head_cycle = cycle;
      fill_queue.push_back('{thread: t, miss: m, data: data, cycle: cycle});
      drain_fills(cycle);
      return message;
    endfunction

    function int fills_waiting();
      return fill_queue.size();
    endfunction

    // ------------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------------

    // An entry may be presented once it was captured and, for a root, filled
    function bit presentable(int t, pos_t pos, longint cycle);
      slot_t s;
      if (!pos_live(t, pos))
        return 0;
      s = slot[t][index_t'(pos)];
      if (!s.captured || s.capture_cycle >= cycle)
        return 0;
      if (s.is_root && (!s.filled || s.fill_cycle >= cycle))
        return 0;
      return 1;
    endfunction

    // Entries that the walk could send from its position, capped at a pair.
    // A fill counts after its release bound, and a captured entry after the
    // same bound, which covers the read pipeline behind a walk at the tail.
    function int available(int t, longint cycle);
      pos_t     pos;
      int       n;
      n   = 0;
      pos = walk[t];
      while (n < 2 && pos_distance(walk[t], pos) < pos_distance(walk[t], tail[t])) begin
        slot_t s;
        s = slot[t][index_t'(pos)];
        if (!s.captured || cycle < s.capture_cycle + FILL_RELEASE_CYCLES)
          break;
        if (s.is_root && (!s.filled || cycle < s.fill_visible))
          break;
        n++;
        pos = pos_add(pos, 1);
      end
      return n;
    endfunction

    // The content a presented lane must carry
    function void expected_lane(int t, pos_t pos, output bit [127:0] entry, output replay_tag_t tag);
      slot_t s;
      s     = slot[t][index_t'(pos)];
      entry = s.entry;
      tag   = {1'b0, pos};
      if (s.is_root) begin
        entry[63:0]   = s.fill_data;
        tag[POS_BITS] = 1;
      end
    endfunction

    // Check one presented pair, with an empty string when it is legal
    function string check_present(int t, bit [1:0] valid, replay_tag_t tag [2],
                                  bit [127:0] entry [2], longint cycle);
      pos_t     start;
      bit       in_discard;
      if (valid == 2'b10)
        return "replay lane 1 valid without lane 0";
      in_discard = discard_open[t] && cycle == discard_cycle[t] + 1;
      start      = in_discard ? discard_walk[t] : walk[t];
      for (int lane = 0; lane < 2; lane++) begin
        pos_t        pos;
        bit [127:0]  want_entry;
        replay_tag_t want_tag;
        if (!valid[lane])
          continue;
        pos = pos_add(start, lane);
        if (pos_t'(tag[lane]) != pos)
          return $sformatf("replay lane %0d thread %0d position %0d, expected %0d",
                           lane, t, pos_t'(tag[lane]), pos);
        if (!presentable(t, pos, cycle)) begin
          if (pos_live(t, pos) && slot[t][index_t'(pos)].is_root && !slot[t][index_t'(pos)].filled)
            return $sformatf("replay lane %0d thread %0d position %0d is an unfilled root",
                             lane, t, pos);
          return $sformatf("replay lane %0d thread %0d position %0d not captured", lane, t, pos);
        end
        expected_lane(t, pos, want_entry, want_tag);
        if (tag[lane] != want_tag)
          return $sformatf("replay lane %0d thread %0d position %0d tag %h, expected %h",
                           lane, t, pos, tag[lane], want_tag);
        if (entry[lane] != want_entry)
          return $sformatf("replay lane %0d thread %0d position %0d entry %h, expected %h",
                           lane, t, pos, entry[lane], want_entry);
      end
      return "";
    endfunction

    // A transferred pair advances the walk, unless issue discards it
    function void replay_transfer(int t, bit [1:0] valid, longint cycle);
      int n;
      bit sure;
      n    = valid[1] ? 2 : 1;
      sure = count_event(t, KIND_REPLAYED, cycle, n);
      if (discard_open[t] && cycle == discard_cycle[t] + 1) begin
        discard_walk[t] = pos_add(discard_walk[t], n);
        return;
      end
      if (sure)
        count_low[t][KIND_REPLAYED] += n;
      for (int i = 0; i < n; i++) begin
        slot[t][index_t'(pos_add(walk[t], i))].sent    = 1;
        slot[t][index_t'(pos_add(walk[t], i))].counted = sure;
      end
      walk[t] = pos_add(walk[t], n);
    endfunction

    // The load at the thread's oldest position missed again
    function string replay_miss(int t, pos_t pos, int m, longint cycle);
      if (pos != head[t] || !pos_live(t, pos))
        return $sformatf("replay miss thread %0d position %0d is not the oldest entry %0d",
                         t, pos, head[t]);
      if (miss_table[t][m].state == MISS_USED)
        return $sformatf("replay miss thread %0d reuses miss ID %0d in use", t, m);
      discard_open[t]  = 1;
      discard_cycle[t] = cycle;
      discard_walk[t]  = walk[t];
      for (pos_t p = pos; p != walk[t]; p = pos_add(p, 1)) begin
        if (p != pos && slot[t][index_t'(p)].counted)
          count_low[t][KIND_REPLAYED]--;
        slot[t][index_t'(p)].sent    = 0;
        slot[t][index_t'(p)].counted = 0;
      end
      walk[t] = pos;
      slot[t][index_t'(pos)].is_root = 1;
      slot[t][index_t'(pos)].miss_id = 3'(m);
      slot[t][index_t'(pos)].filled  = 0;
      miss_table[t][m] = '{state: MISS_USED, pos: pos, bind_cycle: 0, busy: 0};
      drain_fills(cycle + 1);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    function void store_complete(bit [39:0] addr, bit [7:0] mask, bit [63:0] data);
      bit [36:0] line;
      line = addr[39:3];
      if (!memory.exists(line)) begin
        memory[line]       = 0;
        memory_known[line] = 0;
      end
      for (int b = 0; b < 8; b++)
        if (mask[b])
          memory[line][8*b +: 8] = data[8*b +: 8];
      memory_known[line] |= mask;
    endfunction

    // The doubleword at an address, with the bytes that some store wrote
    function bit [7:0] memory_read(bit [39:0] addr, output bit [63:0] data);
      bit [36:0] line;
      line = addr[39:3];
      data = 0;
      if (!memory.exists(line))
        return 0;
      data = memory[line];
      return memory_known[line];
    endfunction

    // ------------------------------------------------------------------------
    // Store check
    // ------------------------------------------------------------------------

    // Match against older stores of the thread. With skip_from set, stores
    // that took their CAM entry in that cycle or later are left out.
    function check_result_t lookup(int t, pos_t age, bit [39:0] addr, bit [7:0] mask,
                                   longint skip_from);
      check_result_t result;
      bit            unknown;
      bit            found;
      slot_t         youngest;
      int            youngest_distance;

      result            = '0;
      unknown           = 0;
      found             = 0;
      youngest_distance = BANK_ENTRIES + 1;
      youngest          = '{default: 0};
      for (int i = 0; i < live_count(t); i++) begin
        pos_t     p;
        slot_t    s;
        p = pos_add(head[t], i);
        s = slot[t][index_t'(p)];
        if (!s.in_cam || !pos_older(p, age) || s.cam_cycle >= skip_from)
          continue;
        if (!s.addr_known) begin
          unknown = 1;
          continue;
        end
        if (s.addr[39:3] == addr[39:3] && pos_distance(p, age) < youngest_distance) begin
          found             = 1;
          youngest          = s;
          youngest_distance = pos_distance(p, age);
        end
      end

      if (unknown)
        result.hit = 1;
      else if (found) begin
        if (youngest.data_known && (mask & ~youngest.mask) == 0) begin
          result.fwd  = 1;
          result.data = youngest.data;
        end else
          result.hit = 1;
      end
      return result;
    endfunction

  endclass

endpackage
