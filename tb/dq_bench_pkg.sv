// ============================================================================
// dq_bench_pkg.sv: port agents and scoreboard of the testbench
// ============================================================================

package dq_bench_pkg;

  import dq_model_pkg::*;

  // ==========================================================================
  // Pin bundles
  // ==========================================================================

  typedef struct {
    bit [3:0]             drain_ready;
    bit                   verdict_valid;
    bit [1:0]             defer;
    bit [1:0]             hold;
    bit [5:0]             poison;
    bit [2*POS_BITS-1:0]  age;
    bit [1:0]             replay_valid;
    bit [1:0]             replay_thread;
    bit [1:0][127:0]      replay_entry;
    bit [1:0][POS_BITS:0] replay_tag;
    bit                   fill_ready;
    bit                   stchk_ready;
    bit                   rsp_valid;
    bit                   rsp_hit;
    bit                   rsp_fwd;
    bit [63:0]            rsp_data;
    bit                   unknown;
  } core_out_t;

  typedef struct {
    bit [1:0]        drain_valid;
    bit [1:0]        drain_thread;
    bit [1:0][33:0]  drain_tag;
    bit [1:0][127:0] drain_entry;
    bit              replay_ready;
    bit [1:0]        retire_valid;
    bit [1:0]        retire_thread;
    bit              miss_valid;
    bit [1:0]        miss_thread;
    pos_t            miss_pos;
    bit [2:0]        miss_id;
    bit              fill_valid;
    bit [1:0]        fill_thread;
    bit [2:0]        fill_miss;
    bit [63:0]       fill_data;
    bit              stchk_valid;
    bit [1:0]        stchk_thread;
    pos_t            stchk_age;
    bit [39:0]       stchk_addr;
    bit [7:0]        stchk_mask;
  } core_in_t;

  typedef struct {
    bit        hsel;
    bit [11:0] haddr;
    bit [1:0]  htrans;
    bit        hwrite;
    bit [2:0]  hsize;
    bit [31:0] hwdata;
  } ahb_in_t;

  typedef struct {
    bit [31:0] hrdata;
    bit        hreadyout;
    bit        hresp;
    bit        unknown;
  } ahb_out_t;

  // ==========================================================================
  // Instructions and requests
  // ==========================================================================

  typedef enum int {
    EXPECT_ANY,
    EXPECT_DEFER,
    EXPECT_EXECUTE,
    EXPECT_HOLD
  } expect_t;

  typedef struct {
    drain_tag_t tag;
    bit [127:0] payload;
    bit [39:0]  addr;
    bit [7:0]   mask;
    bit [63:0]  data;
    bit         is_load;
    bit         miss_assigned;
    int         name;
    int         expect_first;
    int         expect_later;
    bit         seen_verdict;
    int         replay_misses;
    int         fill_delay;
    bit         fill_early;
    bit         fill_parked;
    bit         check_on_execute;
    bit         single;
    int         defer_pos;
    int         defer_lane;
    int         expect_poison;
    bit         check_now;
    bit         data_known;
    bit [63:0]  value;
  } instr_t;

  typedef struct {
    longint  cycle;
    int      thread;
    int      lanes;
    bit      cancelled;
    instr_t  lane [2];
  } inflight_t;

  typedef struct {
    longint     cycle;
    int         lane;
    bit [127:0] entry;
  } entry_out_t;

  typedef struct {
    int      thread;
    pos_t    pos;
    longint  cycle;
    instr_t  ins;
  } replayed_t;

  typedef struct {
    longint    due;
    int        thread;
    int        miss;
    bit [63:0] data;
  } fill_req_t;

  typedef struct {
    bit       valid;
    pos_t     age;
    bit [39:0] addr;
  } root_info_t;

  typedef struct {
    longint   due;
    int       thread;
    pos_t     age;
    bit [39:0] addr;
    bit [7:0] mask;
    int       retries;
    int       name;
    int       expect_hit;
    int       expect_fwd;
    bit [63:0] expect_data;
    int       fill_miss;
    int       fill_delay;
    int       gate;
  } check_req_t;

  typedef struct {
    int       name;
    bit       hit;
    bit       fwd;
    bit [63:0] data;
    longint   cycle;
  } check_done_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        expect_error;
    bit        check_data;
    bit [31:0] expect_data;
    bit [31:0] data_mask;
    int        max_waits;
    bit        counter;
    int        counter_thread;
    int        counter_kind;
    int        name;
    int        idle_before;
    bit        seq;
  } ahb_req_t;

  typedef struct {
    int        name;
    bit        error;
    bit [31:0] data;
    int        waits;
  } ahb_done_t;

  typedef struct {
    int      thread;
    int      kind;
    longint  start_cycle;
    longint  end_cycle;
    bit [31:0] value;
    bit      error;
  } counter_read_t;

  typedef struct {
    core_in_t  i;
    core_out_t o;
    bit        reset_pin;
  } trace_t;

  typedef struct {
    bit            valid;
    check_result_t first;
    check_result_t second;
    int            thread;
  } check_expect_t;

  typedef struct {
    bit      open;
    int      thread;
    pos_t    pos;
    longint  fill_cycle;
  } latency_probe_t;

  // The miss ID that the LSU keeps for replay misses
  localparam int RESERVED_ID = MISS_IDS - 1;

  // A replay miss waits no longer than this for a miss ID
  localparam int REPLAY_ID_WAIT = 64;

  // ==========================================================================
  // Bench
  // ==========================================================================

  class dq_bench;

    dq_model model;

    // ------------------------------------------------------------------------
    // Random numbers, the same in every simulator
    // ------------------------------------------------------------------------

    bit [63:0] rng_state;

    function void seed(int unsigned value);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, value} ^ ({32'h0, value} << 29);
      if (rng_state == 0)
        rng_state = 1;
      void'(rand64());
      void'(rand64());
    endfunction

    function bit [63:0] rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return int'(rand64() % 64'(n));
    endfunction

    function int between(int lo, int hi);
      return lo + int'(below(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] rand128();
      return {rand64(), rand64()};
    endfunction

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    longint    cycle;
    int        errors;
    string     test_name;
    bit        stop_request;
    bit        debug;
    longint    debug_from;
    longint    debug_to;
    int        debug_thread;

    trace_t    trace [longint];
    bit        reset_pin_at [longint];

    // ------------------------------------------------------------------------
    // Policies that tests set
    // ------------------------------------------------------------------------

    int        replay_ready_percent;
    int        pair_percent;
    int        retire_min;
    int        retire_max;
    bit        retire_enabled;
    int        fill_min;
    int        fill_max;
    bit        fill_auto;
    int        check_percent;
    int        replay_check_percent;
    int        early_valid_percent;
    bit        garbage_inputs;
    bit        measure;
    bit        thread_enabled [THREADS];
    bit        send_enabled   [THREADS];
    bit        config_settled;
    int        yield_count;
    int        yield_prev;
    bit        retire_block   [int];
    int        prefer_miss_id [THREADS];
    int        prefer_orphan_id [THREADS];
    bit        keep_replay_id;
    bit        old_ids;
    bit        lowest_id;
    bit        orphan_fill;
    bit        stale_line;
    bit        send_into_reset;
    int        press_thread;
    bit        enables_known;
    pos_t      last_age       [THREADS];

    // ------------------------------------------------------------------------
    // Issue agent
    // ------------------------------------------------------------------------

    instr_t    stream      [THREADS][$];
    inflight_t inflight     [$];
    instr_t    held_back    [THREADS][$];
    longint    held_cycle   [THREADS];
    bit        resending    [THREADS];
    longint    send_cycles  [int][$];
    bit        cancelled_names [int];
    longint    last_retire_cycle [THREADS];
    entry_out_t entry_queue [$];
    int        deferred_live [THREADS];
    int        stores_live   [THREADS];
    instr_t    deferred_at  [THREADS][int];
    bit [63:0] regval       [THREADS][REGISTERS];
    bit [63:0] replay_value [THREADS][REGISTERS];
    int        next_name;
    int        last_thread;
    int        verdict_log_name [$];
    int        verdict_log_kind [$];
    pos_t      verdict_log_age  [$];
    longint    drained_lanes;
    longint    deferred_lanes;
    longint    held_lanes;
    longint    shadow_lanes;

    // ------------------------------------------------------------------------
    // Replay side of issue
    // ------------------------------------------------------------------------

    replayed_t replayed     [THREADS][$];
    longint    discard_until [THREADS];
    longint    replay_entries;
    longint    replay_misses_sent;
    longint    retired_entries;
    int        id_wait       [THREADS];
    longint    dropped_misses;
    longint    memory_checks;
    longint    line_merges;

    // ------------------------------------------------------------------------
    // LSU agent
    // ------------------------------------------------------------------------

    bit        miss_busy    [THREADS][MISS_IDS];
    bit        root_decided [THREADS][MISS_IDS];
    longint    miss_freed   [THREADS][MISS_IDS];
    bit        root_shown   [THREADS][MISS_IDS];
    int        root_owner   [THREADS][MISS_IDS];
    root_info_t root_info   [THREADS][MISS_IDS];
    pos_t      pending_load [THREADS][int];
    int        gate_name;
    pos_t      tail_seen    [THREADS];
    bit        line_valid   [THREADS][MISS_IDS];
    bit [39:0] line_addr    [THREADS][MISS_IDS];
    bit [63:0] line_data    [THREADS][MISS_IDS];
    bit [7:0]  line_known   [THREADS][MISS_IDS];
    fill_req_t fill_queue   [$];
    bit        fill_waiting [THREADS][MISS_IDS];
    check_req_t check_queue [$];
    check_req_t check_sent  [$];
    longint    check_sent_cycle [$];
    longint    fills_sent;
    longint    checks_sent;
    longint    fill_check_retries;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    check_expect_t check_expect [longint];
    int        drain_low_run [THREADS];
    int        fill_low_run;
    int        starve_run;
    int        streak_thread;
    int        streak_entries;
    int        walk_thread;
    int        walk_entries;
    longint    ready_since [THREADS];
    int        other_wait;
    longint    capture_lanes;
    longint    capture_cycles;
    longint    reinsert_entries;
    longint    reinsert_cycles;
    int        pending_bubbles;
    int        bubble_thread;
    int        worst_fill_latency;
    int        fill_latency_count;
    latency_probe_t probe;
    longint    last_present_cycle [THREADS];
    counter_read_t counter_reads [$];
    longint unsigned count_history [longint][THREADS][COUNTER_KINDS];
    longint unsigned low_history   [longint][THREADS][COUNTER_KINDS];
    int        yield_seen_max;
    bit        fill_stall_reported;
    longint    reset_fall_cycle;
    longint    reset_rise_cycle;
    bit        rise_open;
    bit        rise_seen [THREADS];
    longint    rise_checks;
    longint    fab_low_cycle;
    longint    disabled_drains;
    bit        disabled_open [THREADS];
    int        disabled_high [THREADS];

    // Largest slice, counted once the walk has replayed all of its entries,
    // and largest store check
    bit        slice_figure;
    bit        store_figure;
    int        slice_peak      [THREADS];
    pos_t      slice_peak_head [THREADS];
    int        slice_entries_max;
    int        store_entries_max;

    // Store write queue, as the drains and verdicts fill it
    int        queue_held;
    int        queue_sent     [longint];
    int        queue_deferred [longint];
    bit        ready_up       [THREADS];
    longint    last_fill_at   [THREADS];
    longint    room_rises;
    longint    room_falls;

    // Decision timing and the dependences that it resolves
    bit        decision_figure;
    bit        late_verdict;
    core_out_t last_out;
    longint    verdict_wait [$];
    int        worst_decision_latency;
    longint    fresh_cycle;
    int        fresh_thread;
    bit [63:0] fresh_poison;
    longint    back_to_back_drains;
    longint    back_to_back_source [3];
    longint    back_to_back_destinations;
    longint    pair_dependent_drains;

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    ahb_req_t  ahb_queue [$];
    ahb_done_t ahb_done  [$];
    bit        ahb_data_phase;
    ahb_req_t  ahb_current;
    int        ahb_waits;
    bit        ahb_error_first;
    int        ahb_idle_count;
    longint    fab_cycle;
    bit        fab_reset_pin;
    int        fab_reset_steps;
    int        ahb_name;

    // ========================================================================
    // Set-up
    // ========================================================================

    function new(string name, int unsigned seed_value, int store_entries);
      model     = new(store_entries);
      test_name = name;
      seed(seed_value);
      cycle     = 0;
      errors    = 0;
      next_name = 1;
      ahb_name  = 1;

      replay_ready_percent = 100;
      pair_percent         = 90;
      retire_min           = 1;
      retire_max           = 3;
      retire_enabled       = 1;
      fill_min             = 20;
      fill_max             = 60;
      fill_auto            = 1;
      check_percent        = 60;
      replay_check_percent = 40;
      early_valid_percent  = 10;
      garbage_inputs       = 1;
      keep_replay_id       = 1;
      old_ids              = 0;
      lowest_id            = 0;
      orphan_fill          = 0;
      stale_line           = 0;
      send_into_reset      = 0;
      press_thread         = -1;
      enables_known        = 1;
      measure              = 0;
      config_settled       = 1;
      yield_count          = 64;
      yield_prev           = 64;
      for (int t = 0; t < THREADS; t++) begin
        thread_enabled[t] = 1;
        send_enabled[t]   = 1;
        prefer_miss_id[t] = -1;
        prefer_orphan_id[t] = -1;
      end

      fab_cycle             = 0;
      fab_reset_pin         = 0;
      fab_reset_steps       = 0;
      worst_fill_latency    = -1;
      fill_latency_count    = 0;
      worst_decision_latency = -1;
      fresh_cycle           = -1;
      streak_thread         = -1;
      walk_thread           = -1;
      bubble_thread         = -1;
      yield_seen_max        = 0;
      for (int t = 0; t < THREADS; t++)
        last_fill_at[t] = -1000;

      for (int t = 0; t < THREADS; t++)
        for (int r = 0; r < REGISTERS; r++)
          regval[t][r] = rand64();
      reset_agents();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 20)
        $display("ERROR cycle %0d: %s", cycle, message);
      stop_request = 1;
    endfunction

    function void reset_agents();
      for (int t = 0; t < THREADS; t++) begin
        stream[t].delete();
        held_back[t].delete();
        held_cycle[t]    = -1;
        resending[t]     = 0;
        deferred_live[t] = 0;
        stores_live[t]   = 0;
        deferred_at[t].delete();
        replayed[t].delete();
        discard_until[t] = -1;
        for (int m = 0; m < MISS_IDS; m++) begin
          miss_busy[t][m]    = 0;
          root_decided[t][m] = 0;
          miss_freed[t][m]   = -100;
          root_shown[t][m]   = 1;
          root_owner[t][m] = 0;
          root_info[t][m]  = '{default: 0};
          line_valid[t][m] = 0;
          fill_waiting[t][m] = 0;
        end
        id_wait[t] = 0;
        pending_load[t].delete();
        tail_seen[t] = 0;
      end
      inflight.delete();
      entry_queue.delete();
      fill_queue.delete();
      check_queue.delete();
      check_sent.delete();
      check_sent_cycle.delete();
      last_thread = 0;
    endfunction

    // ========================================================================
    // Instruction builders
    // ========================================================================

    function instr_t blank();
      instr_t ins;
      ins = '{default: 0};
      ins.payload      = rand128();
      ins.name         = next_name++;
      ins.expect_first = EXPECT_ANY;
      ins.expect_later = EXPECT_ANY;
      ins.fill_delay    = -1;
      ins.defer_pos     = -1;
      ins.defer_lane    = -1;
      ins.expect_poison = -1;
      return ins;
    endfunction

    function instr_t alu(int dest, int src0, int src1 = -1, int src2 = -1);
      instr_t ins;
      ins = blank();
      if (dest >= 0) begin
        ins.tag.dest       = 6'(dest);
        ins.tag.dest_valid = 1;
      end else
        ins.tag.dest = 6'(below(64));
      if (src0 >= 0) begin
        ins.tag.src0       = 6'(src0);
        ins.tag.src0_valid = 1;
      end else
        ins.tag.src0 = 6'(below(64));
      if (src1 >= 0) begin
        ins.tag.src1       = 6'(src1);
        ins.tag.src1_valid = 1;
      end else
        ins.tag.src1 = 6'(below(64));
      if (src2 >= 0) begin
        ins.tag.src2       = 6'(src2);
        ins.tag.src2_valid = 1;
      end else
        ins.tag.src2 = 6'(below(64));
      ins.tag.miss = 3'(below(8));
      return ins;
    endfunction

    function instr_t load(int dest, int base, bit [39:0] addr, bit [7:0] mask);
      instr_t ins;
      ins = alu(dest, base);
      ins.tag.mem_base     = 1;
      ins.is_load          = 1;
      ins.addr             = addr;
      ins.mask             = mask;
      ins.check_on_execute = 1;
      return ins;
    endfunction

    // Roots load from their own range, so that no store matches them
    function instr_t root(int dest, int base, bit [39:0] addr);
      instr_t ins;
      ins = load(dest, base, addr | 40'h80_0000_0000, 8'hFF);
      ins.tag.root         = 1;
      ins.check_on_execute = 0;
      return ins;
    endfunction

    function instr_t store(int base, int data_reg, bit [39:0] addr, bit [7:0] mask, bit [63:0] data);
      instr_t ins;
      ins = alu(-1, base, data_reg);
      ins.tag.mem_base = 1;
      ins.tag.store    = 1;
      ins.addr         = addr;
      ins.mask         = mask;
      ins.data         = data;
      return ins;
    endfunction

    function void push(int t, instr_t ins);
      stream[t].push_back(ins);
    endfunction

    // ========================================================================
    // Issue agent
    // ========================================================================

    function int inflight_lanes(int t);
      int n;
      n = 0;
      foreach (inflight[i])
        if (inflight[i].thread == t)
          n += inflight[i].lanes;
      return n;
    endfunction

    function void claim_miss(int t, ref instr_t ins, input int id);
      miss_busy[t][id]    = 1;
      root_decided[t][id] = 0;
      ins.tag.miss        = 3'(id);
      ins.miss_assigned   = 1;
      root_shown[t][id]   = 0;
      root_owner[t][id]   = ins.name;
      root_info[t][id]    = '{valid: 1, age: tail_seen[t], addr: ins.addr};
    endfunction

    // A root takes a miss ID when it first goes out
    function bit assign_miss(int t, int k);
      instr_t ins;
      int     free;
      int     first;
      ins = stream[t][k];
      if (!ins.tag.root || ins.miss_assigned)
        return 1;

      free = 0;
      for (int m = 0; m < MISS_IDS; m++)
        if (!miss_busy[t][m])
          free++;

      // An ID whose fill went out in the last few cycles may still be in use
      // in the unit, so it is taken only when no other is free. The reserved
      // ID goes to replay misses alone. The earlier rule kept any one ID free.
      first = lowest_id ? 0 : int'(below(MISS_IDS));
      for (int pass = 0; pass < 2; pass++)
        for (int m = 0; m < MISS_IDS; m++) begin
          int id;
          id = (m + first) % MISS_IDS;
          if (pass == 0 && cycle <= miss_freed[t][id] + FILL_RELEASE_CYCLES + 4)
            continue;
          if (miss_busy[t][id])
            continue;
          if (old_ids ? free < 2 : keep_replay_id && id == RESERVED_ID)
            continue;
          claim_miss(t, ins, id);
          stream[t][k] = ins;
          return 1;
        end
      return 0;
    endfunction

    function void issue_send(core_out_t o, ref core_in_t i);
      int        chosen;
      inflight_t pair;

      chosen = -1;
      for (int n = 1; n <= THREADS; n++) begin
        int t;
        t = (last_thread + n) % THREADS;
        if (stream[t].size() == 0 || !send_enabled[t])
          continue;
        if (!o.drain_ready[t]) begin
          if ((t == press_thread || chance(early_valid_percent)) && chosen < 0) begin
            // Present a pair that the unit must not take
            i.drain_valid  = 2'b01;
            i.drain_thread = 2'(t);
            i.drain_tag[0] = stream[t][0].tag;
          end
          continue;
        end
        chosen = t;
        break;
      end
      if (chosen < 0)
        return;
      if (!assign_miss(chosen, 0))
        return;

      pair = '{cycle: cycle, thread: chosen, lanes: 1, cancelled: 0, lane: '{default: blank()}};
      pair.lane[0] = stream[chosen].pop_front();
      if (stream[chosen].size() > 0 && !pair.lane[0].single && !stream[chosen][0].single &&
          chance(pair_percent) && assign_miss(chosen, 0)) begin
        pair.lane[1] = stream[chosen].pop_front();
        pair.lanes   = 2;
      end

      i.drain_valid  = pair.lanes == 2 ? 2'b11 : 2'b01;
      i.drain_thread = 2'(chosen);
      i.drain_tag[0] = pair.lane[0].tag;
      if (pair.lanes == 2)
        i.drain_tag[1] = pair.lane[1].tag;
      for (int l = 0; l < pair.lanes; l++)
        send_cycles[pair.lane[l].name].push_back(cycle);

      if (resending[chosen])
        resending[chosen] = 0;
      inflight.push_back(pair);
      last_thread = chosen;
      drained_lanes += pair.lanes;
    endfunction

    // The carried operand follows the poison bits
    function bit [127:0] form_entry(int t, instr_t ins, bit [2:0] poisoned);
      bit [127:0] entry;
      entry = ins.payload;
      if (ins.tag.store) begin
        entry[63:0] = (ins.tag.src1_valid && !poisoned[1]) ? ins.data : rand64();
        if (!poisoned[0]) begin
          entry[103:64]  = ins.addr;
          entry[111:104] = ins.mask;
        end else begin
          // A base still in flight leaves a stale address that the unit must not use
          entry[103:64]  = chance(50) ? ins.addr : 40'(rand64());
          entry[111:104] = 8'hFF;
        end
      end else if (!ins.tag.root) begin
        if (ins.tag.src0_valid && !poisoned[0] && !ins.tag.mem_base)
          entry[63:0] = regval[t][ins.tag.src0];
        else if (ins.tag.src1_valid && !poisoned[1])
          entry[63:0] = regval[t][ins.tag.src1];
        else if (ins.tag.src2_valid && !poisoned[2])
          entry[63:0] = regval[t][ins.tag.src2];
      end
      return entry;
    endfunction

    function string kind_name(int kind);
      case (kind)
        EXPECT_DEFER:   return "defer";
        EXPECT_EXECUTE: return "execute";
        EXPECT_HOLD:    return "hold";
        default:        return "any";
      endcase
    endfunction

    function void record_verdict(int name, int kind, pos_t age);
      verdict_log_name.push_back(name);
      verdict_log_kind.push_back(kind);
      verdict_log_age.push_back(age);
      if (verdict_log_name.size() > 4096) begin
        void'(verdict_log_name.pop_front());
        void'(verdict_log_kind.pop_front());
        void'(verdict_log_age.pop_front());
      end
    endfunction

    function void issue_verdict(core_out_t o);
      inflight_t pair;
      instr_t    back [$];

      if (inflight.size() == 0 || inflight[0].cycle != cycle - VERDICT_LATENCY)
        return;
      pair = inflight.pop_front();

      // Lanes sent in the two cycles after a hold come back held, and are
      // already queued again behind the held lane
      if (pair.cancelled) begin
        for (int l = 0; l < pair.lanes; l++) begin
          if (!o.verdict_valid || !o.hold[l] || o.defer[l])
            error($sformatf("instruction %0d thread %0d sent %0d cycles after a hold: defer %b hold %b, expected hold",
                            pair.lane[l].name, pair.thread, pair.cycle - held_cycle[pair.thread],
                            o.defer, o.hold));
          record_verdict(pair.lane[l].name, EXPECT_HOLD, o.age[l*POS_BITS +: POS_BITS]);
          cancelled_names[pair.lane[l].name] = 1;
          held_lanes++;
          shadow_lanes++;
        end
        return;
      end

      for (int l = 0; l < pair.lanes; l++) begin
        instr_t   ins;
        pos_t     age;
        int       kind;
        ins  = pair.lane[l];
        age  = o.age[l*POS_BITS +: POS_BITS];
        kind = !o.verdict_valid ? EXPECT_HOLD :
               o.defer[l]       ? EXPECT_DEFER :
               o.hold[l]        ? EXPECT_HOLD : EXPECT_EXECUTE;

        if (!ins.seen_verdict && ins.expect_first != EXPECT_ANY && ins.expect_first != kind)
          error($sformatf("instruction %0d thread %0d: verdict %s, the case expects %s",
                          ins.name, pair.thread, kind_name(kind), kind_name(ins.expect_first)));
        if (ins.seen_verdict && ins.expect_later != EXPECT_ANY && ins.expect_later != kind)
          error($sformatf("instruction %0d thread %0d sent again: verdict %s, the case expects %s",
                          ins.name, pair.thread, kind_name(kind), kind_name(ins.expect_later)));
        if (!ins.seen_verdict && ins.expect_poison >= 0 && o.verdict_valid &&
            o.poison[l*3 +: 3] != ins.expect_poison[2:0])
          error($sformatf("instruction %0d thread %0d: poison %b, the case expects %b",
                          ins.name, pair.thread, o.poison[l*3 +: 3], ins.expect_poison[2:0]));
        if (o.verdict_valid) begin
          last_age[pair.thread]  = age;
          tail_seen[pair.thread] = kind == EXPECT_DEFER ? pos_add(age, 1) : age;
        end
        ins.seen_verdict = 1;
        record_verdict(ins.name, kind, age);

        case (kind)
          EXPECT_DEFER: begin
            ins.defer_pos  = age;
            ins.defer_lane = l;
            ins.data_known = ins.tag.src1_valid && !o.poison[l*3 + 1];
            deferred_at[pair.thread][int'(age)] = ins;
            deferred_live[pair.thread]++;
            deferred_lanes++;
            if (ins.tag.store)
              stores_live[pair.thread]++;
            entry_queue.push_back('{cycle: cycle + 1, lane: l,
                                    entry: form_entry(pair.thread, ins, o.poison[l*3 +: 3])});
            if (ins.tag.root) begin
              root_info[pair.thread][ins.tag.miss]    = '{valid: 1, age: age, addr: ins.addr};
              root_decided[pair.thread][ins.tag.miss] = 1;
              fetch_line(pair.thread, ins.tag.miss, ins.addr);
            end
            // A fill that is ready early is kept until this verdict, since
            // the root's check needs its age
            if (ins.tag.root && ins.fill_parked)
              schedule_fill(pair.thread, ins.tag.miss, -1);
            else if (ins.tag.root && (fill_auto || ins.fill_early))
              schedule_fill(pair.thread, ins.tag.miss,
                            ins.fill_delay >= 0 ? ins.fill_delay : between(fill_min, fill_max));
          end
          EXPECT_EXECUTE: begin
            if (ins.tag.dest_valid)
              regval[pair.thread][ins.tag.dest] = rand64();
            if (ins.check_now)
              queue_check(pair.thread, age, ins.addr, ins.mask, 0, -1);
            else if (ins.is_load && ins.check_on_execute && chance(check_percent))
              queue_load_check(pair.thread, age, ins.addr, ins.mask, between(0, 4), ins.name);
          end
          default: begin
            held_lanes++;
            if (debug)
              $display("DEBUG cycle %0d hold thread %0d lane %0d root %0d store %0d live %0d tag %h",
                       cycle, pair.thread, l, ins.tag.root, ins.tag.store, deferred_live[pair.thread], ins.tag);
            back.push_back(ins);
          end
        endcase
      end

      // Issue learns of the hold now, after this cycle's send
      if (back.size() > 0) begin
        held_back[pair.thread]  = back;
        held_cycle[pair.thread] = pair.cycle;
      end
    endfunction

    // Held lanes go out again from the next cycle, in program order with the
    // younger lanes of the thread sent since the held drain
    function void issue_cancel();
      for (int t = 0; t < THREADS; t++) begin
        instr_t again [$];
        if (held_back[t].size() == 0)
          continue;
        again = held_back[t];
        held_back[t].delete();
        foreach (inflight[k])
          if (inflight[k].thread == t && inflight[k].cycle > held_cycle[t] &&
              inflight[k].cycle <= held_cycle[t] + VERDICT_LATENCY) begin
            inflight[k].cancelled = 1;
            for (int l = 0; l < inflight[k].lanes; l++)
              again.push_back(inflight[k].lane[l]);
          end
        for (int b = again.size() - 1; b >= 0; b--)
          stream[t].push_front(again[b]);
        resending[t] = 1;
      end
    endfunction

    function void issue_entries(ref core_in_t i);
      while (entry_queue.size() > 0 && entry_queue[0].cycle < cycle)
        void'(entry_queue.pop_front());
      while (entry_queue.size() > 0 && entry_queue[0].cycle == cycle) begin
        entry_out_t e;
        e = entry_queue.pop_front();
        i.drain_entry[e.lane] = e.entry;
      end
    endfunction

    // ========================================================================
    // Replay side of issue
    // ========================================================================

    function void replay_receive(core_out_t o, bit ready);
      int t;
      if (!ready || o.replay_valid == 0)
        return;
      t = o.replay_thread;
      for (int l = 0; l < 2; l++) begin
        pos_t      pos;
        replayed_t r;
        if (!o.replay_valid[l])
          continue;
        replay_entries++;
        pos = pos_t'(o.replay_tag[l]);
        if (cycle <= discard_until[t])
          continue;
        if (!deferred_at[t].exists(int'(pos))) begin
          error($sformatf("replay thread %0d position %0d was never deferred", t, pos));
          continue;
        end
        r = '{thread: t, pos: pos, cycle: cycle, ins: deferred_at[t][int'(pos)]};

        // Issue executes the entry. Registers that were poisoned take their
        // values from the replayed entries, in program order.
        if (r.ins.tag.root) begin
          check_load_data(t, pos, r.ins, o.replay_entry[l][63:0]);
          if (r.ins.tag.dest_valid)
            replay_value[t][r.ins.tag.dest] = o.replay_entry[l][63:0];
        end else if (r.ins.tag.store)
          r.ins.value = r.ins.data_known ? r.ins.data : replay_value[t][r.ins.tag.src1];
        else if (r.ins.tag.dest_valid)
          replay_value[t][r.ins.tag.dest] = result_value(r.ins.name);
        replayed[t].push_back(r);
        if (r.ins.tag.root && root_owner[t][r.ins.tag.miss] == r.ins.name)
          root_shown[t][r.ins.tag.miss] = 1;
        if (r.ins.is_load && !r.ins.tag.root && r.ins.replay_misses == 0 &&
            chance(replay_check_percent))
          queue_load_check(t, pos, r.ins.addr, r.ins.mask, between(1, 3), r.ins.name);
      end
    endfunction

    function bit [63:0] result_value(int name);
      bit [63:0] x;
      x  = 64'h9E37_79B9_7F4A_7C15 * (64'(name) + 1);
      x ^= x >> 31;
      x *= 64'hBF58_476D_1CE4_E5B9;
      x ^= x >> 29;
      return x;
    endfunction

    function bit [63:0] byte_lanes(bit [7:0] mask);
      bit [63:0] lanes;
      for (int b = 0; b < 8; b++)
        lanes[8*b +: 8] = {8{mask[b]}};
      return lanes;
    endfunction

    // A root's data holds every store that completed before the root was
    // replayed, in the bytes that the load reads
    function void check_load_data(int t, pos_t pos, instr_t ins, bit [63:0] data);
      bit [63:0] expected;
      bit [7:0]  known;
      known = model.memory_read(ins.addr, expected) & ins.mask;
      if (known == 0)
        return;
      memory_checks++;
      if (((data ^ expected) & byte_lanes(known)) != 0)
        error($sformatf("thread %0d position %0d load of %h: data %h, the stores completed before it leave %h in bytes %b",
                        t, pos, ins.addr, data, expected, known));
    endfunction

    // A retired store has completed. Under the interface the LSU merges it
    // into every line that it holds for a root; stale_line breaks that rule.
    function void complete_store(instr_t ins);
      model.store_complete(ins.addr, ins.mask, ins.value);
      if (stale_line)
        return;
      for (int t = 0; t < THREADS; t++)
        for (int m = 0; m < MISS_IDS; m++)
          if (line_valid[t][m] && line_addr[t][m][39:3] == ins.addr[39:3]) begin
            line_data[t][m]  = (line_data[t][m] & ~byte_lanes(ins.mask)) |
                               (ins.value & byte_lanes(ins.mask));
            line_known[t][m] |= ins.mask;
            line_merges++;
          end
    endfunction

    // The LSU fetches a root's line when the load misses
    function void fetch_line(int t, int m, bit [39:0] addr);
      line_valid[t][m] = 1;
      line_addr[t][m]  = addr;
      line_known[t][m] = model.memory_read(addr, line_data[t][m]);
    endfunction

    function string id_state(int t);
      string text;
      text = "";
      for (int m = 0; m < MISS_IDS; m++) begin
        string state;
        state = miss_busy[t][m] ? "busy" : "free";
        if (!root_shown[t][m])
          state = {state, ",root not presented"};
        text = {text, $sformatf(" %0d:%s", m, state)};
      end
      return text;
    endfunction

    // The LSU took a miss for a younger load that issue discards. It drops
    // the miss, as the interface requires, unless orphan_fill is set.
    function void drop_miss(int t, int taken);
      int id;
      dropped_misses++;
      if (!orphan_fill)
        return;
      id = -1;
      if (prefer_orphan_id[t] >= 0 && prefer_orphan_id[t] != taken &&
          !miss_busy[t][prefer_orphan_id[t]])
        id = prefer_orphan_id[t];
      else
        for (int m = 0; m < MISS_IDS && id < 0; m++)
          if (m != taken && !miss_busy[t][m])
            id = m;
      prefer_orphan_id[t] = -1;
      if (id < 0)
        return;
      $display("INFO cycle %0d: the LSU returns a fill for thread %0d miss %0d of a discarded load",
               cycle, t, id);
      miss_busy[t][id]    = 1;
      root_decided[t][id] = 1;
      root_info[t][id]    = '{default: 0};
      queue_fill(t, id, 1);
    endfunction

    // An entry retires only when every older load of its thread has completed
    function bit older_than_pending(int t, pos_t pos);
      pos_t ages [int];
      ages = pending_load[t];
      foreach (ages[k])
        if (!pos_older(pos, ages[k]))
          return 0;
      return 1;
    endfunction

    function bit free_miss_id(int t, output int id);
      if (prefer_miss_id[t] >= 0 && !miss_busy[t][prefer_miss_id[t]] &&
          root_shown[t][prefer_miss_id[t]]) begin
        id = prefer_miss_id[t];
        prefer_miss_id[t] = -1;
        return 1;
      end
      for (int m = 0; m < MISS_IDS; m++) begin
        id = (m + int'(below(MISS_IDS))) % MISS_IDS;
        // A replay miss takes an ID whose last root has been presented
        if (!miss_busy[t][id] && root_shown[t][id])
          return 1;
      end
      return 0;
    endfunction

    function void replay_retire(ref core_in_t i);
      int miss_thread;
      miss_thread = -1;

      // Replay miss of the oldest entry
      for (int n = 0; n < THREADS; n++) begin
        int t;
        int id;
        t = (int'(cycle) + n) % THREADS;
        if (replayed[t].size() == 0 || replayed[t][0].ins.replay_misses == 0)
          continue;
        if (cycle < replayed[t][0].cycle + retire_min)
          continue;
        if (!free_miss_id(t, id)) begin
          id_wait[t]++;
          if (id_wait[t] == REPLAY_ID_WAIT)
            error($sformatf("replay miss of thread %0d position %0d has waited %0d cycles for a miss ID whose last root has been presented;%s",
                            t, replayed[t][0].pos, REPLAY_ID_WAIT, id_state(t)));
          continue;
        end
        id_wait[t] = 0;
        miss_busy[t][id] = 1;
        i.miss_valid  = 1;
        i.miss_thread = 2'(t);
        i.miss_pos    = replayed[t][0].pos;
        i.miss_id     = 3'(id);
        begin
          instr_t missed;
          missed = deferred_at[t][int'(replayed[t][0].pos)];
          missed.replay_misses--;
          missed.tag.root = 1;
          missed.tag.miss = 3'(id);
          deferred_at[t][int'(replayed[t][0].pos)] = missed;
          root_shown[t][id]   = 0;
          root_decided[t][id] = 1;
          root_owner[t][id]   = missed.name;
          root_info[t][id]    = '{valid: 1, age: replayed[t][0].pos, addr: missed.addr};
          fetch_line(t, id, missed.addr);
        end
        for (int k = 1; k < replayed[t].size(); k++)
          if (replayed[t][k].ins.is_load && replayed[t][k].ins.replay_misses > 0)
            drop_miss(t, id);
        discard_until[t] = cycle + 1;
        replayed[t].delete();
        replay_misses_sent++;
        schedule_fill(t, id, between(fill_min, fill_max));
        miss_thread = t;
        break;
      end

      // Retire in order, up to two entries of one thread
      if (!retire_enabled)
        return;
      for (int n = 0; n < THREADS; n++) begin
        int t;
        int count;
        t = (int'(cycle) + n + 1) % THREADS;
        if (t == miss_thread || replayed[t].size() == 0)
          continue;
        count = 0;
        for (int k = 0; k < 2 && k < replayed[t].size(); k++) begin
          replayed_t r;
          r = replayed[t][k];
          if (cycle < r.cycle + between(retire_min, retire_max) || r.ins.replay_misses > 0 ||
              retire_block.exists(r.ins.name) || !older_than_pending(t, r.pos))
            break;
          count++;
        end
        if (count == 0)
          continue;
        i.retire_valid  = count == 2 ? 2'b11 : 2'b01;
        i.retire_thread = 2'(t);
        last_retire_cycle[t] = cycle;
        for (int k = 0; k < count; k++) begin
          replayed_t r;
          r = replayed[t].pop_front();
          deferred_at[t].delete(int'(r.pos));
          deferred_live[t]--;
          if (r.ins.tag.store) begin
            stores_live[t]--;
            complete_store(r.ins);
          end
          if (r.ins.tag.dest_valid)
            regval[t][r.ins.tag.dest] = rand64();
          retired_entries++;
        end
        break;
      end
    endfunction

    // ========================================================================
    // LSU agent
    // ========================================================================

    // The LSU sends a root's fill once the root's own check found no store
    function void schedule_fill(int t, int m, int delay);
      check_req_t c;
      if (!root_info[t][m].valid) begin
        queue_fill(t, m, delay);
        return;
      end
      c = '{due: cycle + 1, thread: t, age: root_info[t][m].age, addr: root_info[t][m].addr,
            mask: 8'hFF, retries: 0, name: 0, expect_hit: -1, expect_fwd: -1, expect_data: 0,
            fill_miss: m, fill_delay: delay, gate: -1};
      check_queue.push_back(c);
    endfunction

    function void queue_fill(int t, int m, int delay);
      fill_req_t f;
      if (debug)
        $display("DEBUG cycle %0d queue fill thread %0d miss %0d delay %0d", cycle, t, m, delay);
      f = '{due: cycle + delay, thread: t, miss: m, data: rand64()};
      // The line that the LSU holds, random in the bytes that no store wrote
      if (line_valid[t][m]) begin
        f.data = (f.data & ~byte_lanes(line_known[t][m])) |
                 (line_data[t][m] & byte_lanes(line_known[t][m]));
        line_valid[t][m] = 0;
      end
      for (int k = 0; k <= fill_queue.size(); k++)
        if (k == fill_queue.size() || fill_queue[k].due > f.due) begin
          fill_queue.insert(k, f);
          break;
        end
    endfunction

    function void queue_check(int t, pos_t age, bit [39:0] addr, bit [7:0] mask,
                              int delay, int name, int expect_hit = -1, int expect_fwd = -1,
                              bit [63:0] expect_data = 0);
      check_req_t c;
      c = '{due: cycle + delay, thread: t, age: age, addr: addr, mask: mask, retries: 0,
            name: name, expect_hit: expect_hit, expect_fwd: expect_fwd, expect_data: expect_data,
            fill_miss: -1, fill_delay: 0, gate: -1};
      check_queue.push_back(c);
    endfunction

    // A load check that younger replayed entries wait for
    function void queue_load_check(int t, pos_t age, bit [39:0] addr, bit [7:0] mask,
                                   int delay, int name);
      check_req_t c;
      c = '{due: cycle + delay, thread: t, age: age, addr: addr, mask: mask, retries: 0,
            name: name, expect_hit: -1, expect_fwd: -1, expect_data: 0,
            fill_miss: -1, fill_delay: 0, gate: gate_name++};
      pending_load[t][c.gate] = age;
      check_queue.push_back(c);
    endfunction

    function void lsu_drive(core_out_t o, ref core_in_t i);
      // Fill, never ahead of its root's verdict
      if (fill_queue.size() > 0 && fill_queue[0].due <= cycle) begin
        fill_req_t f;
        f = fill_queue[0];
        if (!root_decided[f.thread][f.miss])
          error($sformatf("fill of thread %0d miss %0d presented before its root's verdict",
                          f.thread, f.miss));
        i.fill_valid  = 1;
        i.fill_thread = 2'(f.thread);
        i.fill_miss   = 3'(f.miss);
        i.fill_data   = f.data;
        if (o.fill_ready) begin
          miss_busy[f.thread][f.miss]    = 0;
          root_decided[f.thread][f.miss] = 0;
          miss_freed[f.thread][f.miss]   = cycle;
          void'(fill_queue.pop_front());
          fills_sent++;
        end
      end

      // Check
      foreach (check_queue[k])
        if (check_queue[k].due <= cycle) begin
          check_req_t c;
          c = check_queue[k];
          i.stchk_valid  = 1;
          i.stchk_thread = 2'(c.thread);
          i.stchk_age    = c.age;
          i.stchk_addr   = c.addr;
          i.stchk_mask   = c.mask;
          if (o.stchk_ready) begin
            check_queue.delete(k);
            check_sent.push_back(c);
            check_sent_cycle.push_back(cycle);
            checks_sent++;
          end
          break;
        end
    endfunction

    // Response four cycles after the check, and a hit retried later
    function void lsu_response(core_out_t o);
      check_req_t c;
      if (check_sent.size() == 0 || check_sent_cycle[0] != cycle - CHECK_LATENCY)
        return;
      c = check_sent.pop_front();
      void'(check_sent_cycle.pop_front());
      if (!o.rsp_valid) begin
        check_queue.push_back(c);
        return;
      end
      if (c.expect_hit >= 0 && o.rsp_hit != c.expect_hit[0])
        error($sformatf("check %0d thread %0d address %h: hit %0d, the case expects %0d",
                        c.name, c.thread, c.addr, o.rsp_hit, c.expect_hit));
      if (c.expect_fwd >= 0 && o.rsp_fwd != c.expect_fwd[0])
        error($sformatf("check %0d thread %0d address %h: fwd %0d, the case expects %0d",
                        c.name, c.thread, c.addr, o.rsp_fwd, c.expect_fwd));
      if (c.expect_fwd == 1 && o.rsp_fwd && o.rsp_data != c.expect_data)
        error($sformatf("check %0d thread %0d: data %h, the case expects %h",
                        c.name, c.thread, o.rsp_data, c.expect_data));
      // A root's fill waits until its check finds no older store at all
      if ((o.rsp_hit && (c.name > 0 || c.fill_miss >= 0)) || (o.rsp_fwd && c.fill_miss >= 0)) begin
        if (c.fill_miss >= 0)
          fill_check_retries++;
        c.retries++;
        c.due = cycle + between(4, 12);
        check_queue.push_back(c);
        return;
      end
      if (c.gate >= 0)
        pending_load[c.thread].delete(c.gate);
      if (c.fill_miss >= 0 && c.fill_delay < 0)
        fill_waiting[c.thread][c.fill_miss] = 1;
      else if (c.fill_miss >= 0)
        queue_fill(c.thread, c.fill_miss, c.fill_delay);
    endfunction

    // A fill whose check has answered clean, kept until the case lets it go
    function bit release_fill(int t, int m);
      if (!fill_waiting[t][m])
        return 0;
      fill_waiting[t][m] = 0;
      queue_fill(t, m, 0);
      return 1;
    endfunction

    // ========================================================================
    // One core cycle
    // ========================================================================

    function void garbage(ref core_in_t i);
      i.drain_valid   = 0;
      i.drain_thread  = 2'(below(4));
      i.drain_tag[0]  = 34'(rand64());
      i.drain_tag[1]  = 34'(rand64());
      i.drain_entry   = {rand128(), rand128()};
      i.replay_ready  = 0;
      i.retire_valid  = 0;
      i.retire_thread = 2'(below(4));
      i.miss_valid    = 0;
      i.miss_thread   = 2'(below(4));
      i.miss_pos      = pos_t'(below(POS_RANGE));
      i.miss_id       = 3'(below(8));
      i.fill_valid    = 0;
      i.fill_thread   = 2'(below(4));
      i.fill_miss     = 3'(below(8));
      i.fill_data     = rand64();
      i.stchk_valid   = 0;
      i.stchk_thread  = 2'(below(4));
      i.stchk_age     = pos_t'(below(POS_RANGE));
      i.stchk_addr    = 40'(rand64());
      i.stchk_mask    = 8'(below(256));
    endfunction

    function void core_cycle(bit reset_pin, core_out_t o, output core_in_t i);
      i = '{default: 0};
      if (garbage_inputs)
        garbage(i);
      reset_pin_at[cycle] = reset_pin;

      if (!reset_pin) begin
        // Issue sees only drain_ready, so it may still send in the cycles
        // before the synchronized reset takes the readies down. The unit
        // must then drop the transfer.
        if (send_into_reset)
          issue_send(o, i);
        reset_agents();
        // Inside the reset, inputs toggle and must be ignored
        if (garbage_inputs && reset_pin_at.exists(cycle - 3) && !reset_pin_at[cycle - 3]) begin
          i.drain_valid  = 2'(below(4)) | 2'b01;
          i.retire_valid = 2'(below(4));
          i.miss_valid   = 1'(below(2));
          i.fill_valid   = 1'(below(2));
          i.stchk_valid  = 1'(below(2));
          i.replay_ready = 1'(below(2));
        end
      end else begin
        i.replay_ready = chance(replay_ready_percent);
        issue_verdict(o);
        lsu_response(o);
        replay_receive(o, i.replay_ready);
        replay_retire(i);
        issue_entries(i);
        issue_send(o, i);
        issue_cancel();
        lsu_drive(o, i);
      end

      trace[cycle] = '{i: i, o: o, reset_pin: reset_pin};

      // Scoreboard sees the verdict outputs one cycle late, so that the
      // timing checks can be seen to fail. Issue still sees them on time.
      if (late_verdict) begin
        trace[cycle].o.verdict_valid = last_out.verdict_valid;
        trace[cycle].o.defer         = last_out.defer;
        trace[cycle].o.hold          = last_out.hold;
        trace[cycle].o.poison        = last_out.poison;
        trace[cycle].o.age           = last_out.age;
      end
      last_out = o;

      if (cycle >= VERDICT_LATENCY)
        process(cycle - VERDICT_LATENCY);
      if (trace.exists(cycle - 8))
        trace.delete(cycle - 8);
      if (reset_pin_at.exists(cycle - 8))
        reset_pin_at.delete(cycle - 8);
      cycle++;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    // The readies fall two or three edges after the pin and rise two or three
    // edges after it. The first edge of each pair is left open.
    function bit pin_low(longint c);
      if (c < 0)
        return 1;
      return !reset_pin_at[c];
    endfunction

    function bit in_reset(longint c);
      return pin_low(c - 2);
    endfunction

    function bit reset_certain(longint c);
      return pin_low(c - 2) && pin_low(c - 3);
    endfunction

    function bit leaving_reset(longint c);
      return !pin_low(c - 2) && pin_low(c - 3);
    endfunction

    function void process(longint c);
      trace_t    now;
      trace_t    later;
      core_out_t o;
      core_in_t  i;
      bit [1:0]  drain_go;
      int        dt;
      drain_tag_t tags [2];
      verdict_t  seen;
      verdict_t  expected;
      int        avail [THREADS];
      bit        replay_go;
      bit [1:0]  retire_n;

      now   = trace[c];
      later = trace[c + VERDICT_LATENCY];
      o     = now.o;
      i     = now.i;

      // Edges of the core reset pin. After the rise, drain_ready waits for
      // the configuration copy, which the fabric sends if it is running.
      if (c >= 1 && !pin_low(c - 1) && pin_low(c)) begin
        reset_fall_cycle = c;
        rise_open        = 0;
      end
      if (c >= 1 && pin_low(c - 1) && !pin_low(c)) begin
        reset_rise_cycle = c;
        rise_open        = enables_known && fab_low_cycle < reset_fall_cycle;
        for (int t = 0; t < THREADS; t++)
          rise_seen[t] = 0;
      end

      // Reset window
      if (in_reset(c)) begin
        model.reset_core();
        check_expect.delete();
        counter_history_clear();
        starve_run      = 0;
        fill_low_run    = 0;
        streak_thread   = -1;
        walk_thread     = -1;
        bubble_thread   = -1;
        pending_bubbles = 0;
        probe.open      = 0;
        fresh_cycle     = -1;
        verdict_wait.delete();
        for (int t = 0; t < THREADS; t++) begin
          drain_low_run[t] = 0;
          ready_up[t]      = 0;
          slice_peak[t]    = 0;
        end
        queue_held = 0;
        queue_sent.delete();
        queue_deferred.delete();
        if (c >= 3 && reset_certain(c)) begin
          if (o.drain_ready != 0 || o.fill_ready || o.stchk_ready)
            error($sformatf("ready outputs high in reset: drain %b fill %b stchk %b",
                            o.drain_ready, o.fill_ready, o.stchk_ready));
          if (o.verdict_valid || o.replay_valid != 0 || o.rsp_valid)
            error($sformatf("valid outputs high in reset: verdict %b replay %b response %b",
                            o.verdict_valid, o.replay_valid, o.rsp_valid));
        end
        record_counts(c);
        return;
      end

      if (o.unknown)
        error("unknown value on a control output");
      model.age_miss_table(c);

      // --------------------------------------------------------------------
      // Outputs of this cycle
      // --------------------------------------------------------------------

      if (!o.stchk_ready && !leaving_reset(c))
        error("stchk_ready low outside reset");

      check_response(c, o);
      time_decision(c, o);
      check_drain_ready(c, o);
      check_ready_rise(c, o);
      check_fill_ready(c, o, i);

      for (int t = 0; t < THREADS; t++)
        avail[t] = model.available(t, c);

      check_replay_outputs(c, now);

      // --------------------------------------------------------------------
      // Transfers of this cycle
      // --------------------------------------------------------------------

      // Store check
      if (i.stchk_valid && o.stchk_ready && !in_reset(c + CHECK_LATENCY)) begin
        check_expect_t e;
        e.valid  = 1;
        e.thread = i.stchk_thread;
        e.first  = model.lookup(i.stchk_thread, i.stchk_age, i.stchk_addr, i.stchk_mask, c);
        e.second = model.lookup(i.stchk_thread, i.stchk_age, i.stchk_addr, i.stchk_mask, c - 1);
        check_expect[c + CHECK_LATENCY] = e;
      end

      // Drain decision, checked against the verdict two cycles later
      dt       = i.drain_thread;
      drain_go = o.drain_ready[dt] ? (i.drain_valid & {i.drain_valid[0], 1'b1}) : 2'b00;
      tags[0]  = i.drain_tag[0];
      tags[1]  = i.drain_tag[1];
      seen     = '{defer: later.o.defer, hold: later.o.hold, poison: later.o.poison,
                   age: later.o.age};
      expected = '0;
      if (drain_go != 0 && enables_known && !thread_enabled[dt]) begin
        if (disabled_drains == 0)
          error($sformatf("drain of thread %0d accepted while the thread is disabled (lanes %b)",
                          dt, drain_go));
        disabled_drains++;
      end
      if (in_reset(c + VERDICT_LATENCY))
        drain_go = 0;
      else if (drain_go == 0) begin
        if (later.o.verdict_valid || later.o.defer != 0 || later.o.hold != 0)
          error($sformatf("verdict %b defer %b hold %b with no drain two cycles before",
                          later.o.verdict_valid, later.o.defer, later.o.hold));
      end else begin
        int found;
        verdict_t compare;
        compare = seen;
        // Poison and age of a lane that was not sent are not compared
        if (!drain_go[1]) begin
          compare.poison[5:3] = 0;
          compare.age[POS_BITS +: POS_BITS] = 0;
        end
        if (!later.o.verdict_valid)
          error($sformatf("no verdict for the drain of thread %0d two cycles before", dt));
        verdict_wait.push_back(c);
        found = model.match_verdict(dt, drain_go, tags, compare, c, expected);
        if (found == 0) begin
          error($sformatf("thread %0d verdict defer %b hold %b poison %b age %h, expected defer %b hold %b poison %b age %h (tags %h %h)",
                          dt, seen.defer, seen.hold, seen.poison, seen.age, expected.defer,
                          expected.hold, expected.poison, expected.age, tags[0], tags[1]));
          expected = compare;
        end
        count_dependences(c, dt, drain_go, tags, expected, found > 0 && later.o.verdict_valid);
        if (measure && i.drain_valid == 2'b11)
          count_capture(expected);
        if (debug)
          for (int l = 0; l < 2; l++)
            if (drain_go[l] && tags[l].root)
              $display("DEBUG cycle %0d root thread %0d miss %0d state %0d bind %0d busy %0d verdict d%b h%b pos %0d walk %0d",
                       c, dt, tags[l].miss, model.miss_table[dt][tags[l].miss].state,
                       model.miss_table[dt][tags[l].miss].bind_cycle,
                       model.miss_table[dt][tags[l].miss].busy, seen.defer, seen.hold,
                       model.miss_table[dt][tags[l].miss].pos, model.walk[dt]);
      end

      // Replay
      replay_go = o.replay_valid != 0 && i.replay_ready;
      if (debug && c >= debug_from && c <= debug_to) begin
        slot_t sd;
        sd = model.slot[debug_thread][index_t'(model.walk[debug_thread])];
        $display("TRACE %0d valid %b thread %0d pos %0d ready %b | walk %0d tail %0d avail %0d root %0d filled %0d fillc %0d capc %0d | fill %b t%0d m%0d rdy %b | drain %b t%0d rdy %b",
                 c, o.replay_valid, o.replay_thread, pos_t'(o.replay_tag[0]), i.replay_ready,
                 model.walk[debug_thread], model.tail[debug_thread], avail[debug_thread],
                 sd.is_root, sd.filled, sd.fill_cycle, sd.capture_cycle,
                 i.fill_valid, i.fill_thread, i.fill_miss, o.fill_ready,
                 i.drain_valid, i.drain_thread, o.drain_ready);
      end
      if (replay_go) begin
        model.replay_transfer(o.replay_thread, o.replay_valid, c);
        last_present_cycle[o.replay_thread] = c;
      end
      measure_replay(c, o, i, replay_go, avail);
      check_yield(c, o, replay_go, avail);

      if (i.miss_valid) begin
        string message;
        message = model.replay_miss(i.miss_thread, i.miss_pos, i.miss_id, c);
        if (message != "")
          error(message);
        // The walk restarts at the missed position, so the probe no longer applies
        if (probe.open && i.miss_thread == probe.thread)
          probe.open = 0;
      end

      // Retire before the drain's tracker sets, so that a set wins
      if (i.retire_valid != 0) begin
        int n;
        n = i.retire_valid[1] ? 2 : 1;
        for (int k = 0; k < n; k++)
          if (!model.pos_live(i.retire_thread, model.head[i.retire_thread]) ||
              !model.slot[i.retire_thread][index_t'(model.head[i.retire_thread])].sent)
            error($sformatf("bench retires thread %0d position %0d before it was replayed",
                            i.retire_thread, model.head[i.retire_thread]));
        model.retire(i.retire_thread, n);
      end

      if (drain_go != 0)
        model.commit_drain(dt, drain_go, tags, expected, c);
      record_stores(c, drain_go, tags, seen.defer);
      check_queue_room(c, o);

      model.commit_entries(c, '{i.drain_entry[0], i.drain_entry[1]});

      if (i.fill_valid && o.fill_ready) begin
        string message;
        message = model.fill(i.fill_thread, i.fill_miss, i.fill_data, c);
        if (message != "")
          error(message);
        open_probe(c, i.fill_thread, i.fill_miss, avail);
        last_fill_at[i.fill_thread] = c;
      end
      check_fill_progress(c);
      measure_capacity();

      record_counts(c);
      settle_counter_reads(c);
    endfunction

    // ------------------------------------------------------------------------
    // Capacity
    // ------------------------------------------------------------------------

    // Every entry of a slice has been replayed, in order and checked against
    // the model, once the walk has passed the tail that the slice had
    function void measure_capacity();
      if (model.cam_used > store_entries_max)
        store_entries_max = model.cam_used;
      for (int t = 0; t < THREADS; t++) begin
        if (model.live_count(t) > slice_peak[t]) begin
          slice_peak[t]      = model.live_count(t);
          slice_peak_head[t] = model.head[t];
        end
        if (slice_peak[t] > 0 && pos_distance(slice_peak_head[t], model.walk[t]) >= slice_peak[t]) begin
          if (slice_peak[t] > slice_entries_max)
            slice_entries_max = slice_peak[t];
          slice_peak[t] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Store-check responses
    // ------------------------------------------------------------------------

    function void check_response(longint c, core_out_t o);
      check_expect_t e;
      if (!check_expect.exists(c)) begin
        if (o.rsp_valid)
          error("stchk_rsp_valid with no check four cycles before");
        return;
      end
      e = check_expect[c];
      check_expect.delete(c);
      if (!o.rsp_valid) begin
        error("no stchk_rsp_valid four cycles after a check");
        return;
      end
      if (!same_result(o, e.first) && !same_result(o, e.second))
        error($sformatf("check response thread %0d hit %0d fwd %0d data %h, expected hit %0d fwd %0d data %h",
                        e.thread, o.rsp_hit, o.rsp_fwd, o.rsp_data, e.first.hit, e.first.fwd,
                        e.first.data));
      if (o.rsp_hit)
        void'(model.count_event(e.thread, KIND_HITS, c));
    endfunction

    function bit same_result(core_out_t o, check_result_t r);
      if (o.rsp_hit != r.hit || o.rsp_fwd != r.fwd)
        return 0;
      return !r.fwd || o.rsp_data == r.data;
    endfunction

    // ------------------------------------------------------------------------
    // Decision timing
    // ------------------------------------------------------------------------

    // Verdicts come in drain order, so each one is paired with the oldest
    // drain still waiting, whatever its delay
    function void time_decision(longint c, core_out_t o);
      longint drain_cycle;
      int     latency;
      if (o.verdict_valid && verdict_wait.size() > 0) begin
        drain_cycle = verdict_wait.pop_front();
        latency     = int'(c - drain_cycle - 1);
        if (latency > 1 && worst_decision_latency <= 1)
          error($sformatf("drain of cycle %0d has its verdict in cycle %0d, a decision of %0d cycles",
                          drain_cycle, c, latency));
        if (latency > worst_decision_latency)
          worst_decision_latency = latency;
      end
      if (verdict_wait.size() > 0) begin
        drain_cycle = verdict_wait[0];
        latency     = int'(c - drain_cycle - 1);
        if (latency > 1 && worst_decision_latency <= 1)
          error($sformatf("drain of cycle %0d has no verdict by cycle %0d, a decision of more than one cycle",
                          drain_cycle, c));
        if (latency > worst_decision_latency)
          worst_decision_latency = latency;
      end
    endfunction

    // Decisions that need the one before them, in the cycle before or in
    // lane 0. The tracker is read before this cycle's retires and sets, so
    // that a register counts only where the earlier lane made it poisoned.
    function void count_dependences(longint c, int t, bit [1:0] lanes, drain_tag_t tags [2],
                                    verdict_t v, bit counted);
      bit [63:0] made;
      bit        chained;
      bit        paired;
      bit        follows;

      made    = 0;
      chained = 0;
      paired  = 0;
      follows = fresh_cycle == c - 1 && fresh_thread == t;

      for (int l = 0; l < 2; l++) begin
        drain_tag_t lt;
        if (!lanes[l])
          continue;
        lt = tags[l];

        // On the drain of the cycle before
        if (follows) begin
          for (int k = 0; k < 3; k++)
            if (tag_src_valid(lt)[k] && fresh_poison[tag_src(lt, k)]) begin
              chained = 1;
              if (counted)
                back_to_back_source[k]++;
            end
          if (lt.dest_valid && fresh_poison[lt.dest]) begin
            chained = 1;
            // Counted where the destination alone defers the lane
            if (counted && v.defer[l] && !lt.root && !lt.store && v.poison[l*3 +: 3] == 0)
              back_to_back_destinations++;
          end
        end

        // On lane 0 of the same pair
        if (l == 1 && v.defer[0] && tags[0].dest_valid && !model.poison[t][tags[0].dest]) begin
          for (int k = 0; k < 3; k++)
            if (tag_src_valid(lt)[k] && tag_src(lt, k) == tags[0].dest)
              paired = 1;
          if (lt.dest_valid && lt.dest == tags[0].dest)
            paired = 1;
        end

        if (v.defer[l] && lt.dest_valid && !model.poison[t][lt.dest])
          made[lt.dest] = 1;
      end

      if (counted && chained)
        back_to_back_drains++;
      if (counted && paired)
        pair_dependent_drains++;
      fresh_cycle  = c;
      fresh_thread = t;
      fresh_poison = made;
    endfunction

    // ------------------------------------------------------------------------
    // Ready outputs
    // ------------------------------------------------------------------------

    // A core reset leaves the fabric's CTRL as it was, so a thread disabled
    // there stays closed through the reset and the copy that follows it
    function void check_drain_ready(longint c, core_out_t o);
      for (int t = 0; t < THREADS; t++) begin
        if (enables_known && !thread_enabled[t] && o.drain_ready[t]) begin
          if (!disabled_open[t])
            error($sformatf("drain_ready[%0d] high while the thread is disabled", t));
          disabled_open[t] = 1;
          disabled_high[t]++;
        end else if (disabled_open[t]) begin
          $display("INFO drain_ready[%0d] was high for %0d cycles while the thread was disabled",
                   t, disabled_high[t]);
          disabled_open[t] = 0;
          disabled_high[t] = 0;
        end
        if (!o.drain_ready[t] && thread_enabled[t] && config_settled)
          drain_low_run[t]++;
        else
          drain_low_run[t] = 0;
        if (drain_low_run[t] == 24)
          error($sformatf("drain_ready[%0d] low for 24 cycles", t));
      end
    endfunction

    function void check_ready_rise(longint c, core_out_t o);
      if (!rise_open)
        return;
      if (fab_low_cycle >= reset_fall_cycle) begin
        rise_open = 0;
        return;
      end
      for (int t = 0; t < THREADS; t++)
        if (o.drain_ready[t])
          rise_seen[t] = 1;
      if (c < reset_rise_cycle + CONFIG_AFTER_RESET)
        return;
      rise_open = 0;
      rise_checks++;
      for (int t = 0; t < THREADS; t++)
        if (thread_enabled[t] && !rise_seen[t])
          error($sformatf("drain_ready[%0d] still low %0d cycles after core_rst_n rose in cycle %0d",
                          t, CONFIG_AFTER_RESET, reset_rise_cycle));
    endfunction

    // ------------------------------------------------------------------------
    // Write queue room
    // ------------------------------------------------------------------------

    function void record_stores(longint c, bit [1:0] lanes, drain_tag_t tags [2], bit [1:0] defer);
      int sent;
      int deferred;
      sent     = 0;
      deferred = 0;
      for (int l = 0; l < 2; l++)
        if (lanes[l] && tags[l].store) begin
          sent++;
          if (defer[l])
            deferred++;
        end
      queue_sent[c]     = sent;
      queue_deferred[c] = deferred;
      if (queue_sent.exists(c - 8))
        queue_sent.delete(c - 8);
      if (queue_deferred.exists(c - 8))
        queue_deferred.delete(c - 8);
    endfunction

    function int stores_of(int stores [longint], longint c);
      return stores.exists(c) ? stores[c] : 0;
    endfunction

    // One cycle of the queue: the SRAMs take one store, the stores deferred
    // four cycles before arrive
    function int queue_step(int held, int arriving);
      return (held > 0 ? held - 1 : 0) + arriving;
    endfunction

    // A pair sent in cycle c arrives in c+4 and needs two places then. The
    // unit registers drain_ready before it has decided the drains of c-2
    // and c-1, so it may count every store lane sent in c-2 as deferred and
    // a pair of stores in c-1 when it was ready then. drain_ready must be
    // low when the stores really deferred leave no room, and high for an
    // enabled thread when even that count leaves room, unless a fill of
    // the thread may have waited for its bank.
    function void check_queue_room(longint c, core_out_t o);
      int at_two;
      int exact;
      int worst;
      bit rise;
      rise   = 0;
      at_two = queue_step(queue_step(queue_held, stores_of(queue_deferred, c - 4)),
                          stores_of(queue_deferred, c - 3));
      exact  = queue_step(queue_step(at_two, stores_of(queue_deferred, c - 2)),
                          stores_of(queue_deferred, c - 1));
      worst  = queue_step(queue_step(at_two, stores_of(queue_sent, c - 2)),
                          trace.exists(c - 1) && trace[c - 1].o.drain_ready != 0 ? 2 : 0);
      if (exact > 3 && o.drain_ready != 0)
        error($sformatf("drain_ready %b high while the write queue will hold %0d stores when a pair sent now arrives",
                        o.drain_ready, exact));
      for (int t = 0; t < THREADS; t++) begin
        bit applies;
        if (o.drain_ready[t])
          ready_up[t] = 1;
        if (!enables_known || !config_settled || !thread_enabled[t] || leaving_reset(c))
          ready_up[t] = 0;
        applies = ready_up[t] && c > last_fill_at[t] + FILL_RELEASE_BUSY + 16;
        foreach (model.fill_queue[k])
          if (model.fill_queue[k].thread == t)
            applies = 0;
        if (worst <= 3 && !o.drain_ready[t] && applies)
          error($sformatf("drain_ready[%0d] low with room for a pair in the write queue (%0d stores at most when it arrives)",
                          t, worst));
        if (worst <= 3 && applies)
          rise = 1;
      end
      // Rises after a cycle with every thread closed, and falls that the
      // queue alone explains
      if (rise && trace.exists(c - 1) && trace[c - 1].o.drain_ready == 0)
        room_rises++;
      if (exact > 3)
        room_falls++;
      queue_held = queue_step(queue_held, stores_of(queue_deferred, c - 4));
    endfunction

    // The head of the fill queue finds its root within two cycles, or the
    // fill has no root and every fill behind it waits for ever
    function void check_fill_progress(longint c);
      pending_fill_t f;
      if (model.fill_queue.size() == 0) begin
        fill_stall_reported = 0;
        return;
      end
      if (fill_stall_reported || c <= model.fill_head_cycle + FILL_ROOT_WAIT)
        return;
      f = model.fill_queue[0];
      fill_stall_reported = 1;
      error($sformatf("fill progress: the fill of thread %0d miss %0d from cycle %0d has found no unfilled root in %0d cycles at the head of the fill queue, %0d fills wait behind it",
                      f.thread, f.miss, f.cycle, c - model.fill_head_cycle,
                      model.fill_queue.size() - 1));
    endfunction

    function void check_fill_ready(longint c, core_out_t o, core_in_t i);
      bit waiting;
      waiting = model.fills_waiting() > 0;
      if (!o.fill_ready && !waiting)
        fill_low_run++;
      else
        fill_low_run = 0;
      if (fill_low_run == 24)
        error("fill_ready low for 24 cycles with every queued fill's root decided");
    endfunction

    // ------------------------------------------------------------------------
    // Replay outputs
    // ------------------------------------------------------------------------

    function void check_replay_outputs(longint c, trace_t now);
      core_out_t o;
      o = now.o;

      // Nothing changes while replay_ready is low
      if (trace.exists(c - 1) && !in_reset(c - 1) && !trace[c - 1].i.replay_ready) begin
        core_out_t p;
        bit        exempt;
        p = trace[c - 1].o;
        exempt = p.replay_valid != 0 && model.discard_open[p.replay_thread] &&
                 (c == model.discard_cycle[p.replay_thread] + 1 ||
                  c == model.discard_cycle[p.replay_thread] + 2);
        if (!exempt && (p.replay_valid != o.replay_valid ||
                        (p.replay_valid != 0 &&
                         (p.replay_thread != o.replay_thread || p.replay_tag != o.replay_tag ||
                          p.replay_entry != o.replay_entry))))
          error($sformatf("replay outputs changed while replay_ready was low: valid %b->%b thread %0d->%0d",
                          p.replay_valid, o.replay_valid, p.replay_thread, o.replay_thread));
      end

      if (o.replay_valid != 0) begin
        string message;
        message = model.check_present(o.replay_thread, o.replay_valid,
                                      '{o.replay_tag[0], o.replay_tag[1]},
                                      '{o.replay_entry[0], o.replay_entry[1]}, c);
        if (message != "")
          error(message);
        check_probe(c, o);
      end
    endfunction

    // No replay while work is ready and issue takes it
    function void check_starvation(longint c, core_out_t o, core_in_t i, int avail [THREADS]);
      bit work;
      work = 0;
      for (int t = 0; t < THREADS; t++)
        if (avail[t] > 0)
          work = 1;
      if (i.replay_ready && o.replay_valid == 0 && work)
        starve_run++;
      else
        starve_run = 0;
      if (starve_run == 24)
        error("replay idle for 24 cycles with entries ready to send");
    endfunction

    // While a copy is in flight the core may use the old or the new count
    function int yield_low();
      return config_settled || yield_prev > yield_count ? yield_count : yield_prev;
    endfunction

    function int yield_high();
      return config_settled || yield_prev < yield_count ? yield_count : yield_prev;
    endfunction

    function void expect_default_config();
      yield_prev     = yield_count;
      yield_count    = 64;
      config_settled = 0;
      enables_known  = 0;
      for (int t = 0; t < THREADS; t++)
        thread_enabled[t] = 1;
    endfunction

    // First cycle in which the walk could send the oldest unsent entry of a
    // thread: its capture or, for a root, its fill plus the release bound
    function longint sendable_from(int t);
      pos_t     p;
      longint   r;
      p = model.walk[t];
      r = model.slot[t][index_t'(p)].capture_cycle + FILL_RELEASE_CYCLES;
      if (model.slot[t][index_t'(p)].is_root && model.slot[t][index_t'(p)].fill_visible > r)
        r = model.slot[t][index_t'(p)].fill_visible;
      return r;
    endfunction

    // The walk gives way within its yield count when another thread waits,
    // and not before it while it can still send
    function void check_yield(longint c, core_out_t o, bit replay_go, int avail [THREADS]);
      int t;
      bit other;
      for (int u = 0; u < THREADS; u++)
        if (avail[u] < 2)
          ready_since[u] = c + 1;
      if (!replay_go)
        return;
      t = o.replay_thread;
      // The walk decides a few cycles ahead, so the thread it leaves must
      // have been ready to send for that long
      if (walk_thread >= 0 && t != walk_thread && c - ready_since[walk_thread] >= 8 &&
          c - sendable_from(walk_thread) >= 8 &&
          walk_entries < yield_low() - 4)
        error($sformatf("thread %0d gave way after %0d entries with more to send (yield %0d)",
                        walk_thread, walk_entries, yield_low()));
      if (t != walk_thread)
        walk_entries = 0;
      walk_thread   = t;
      walk_entries += o.replay_valid[1] ? 2 : 1;
      other = 0;
      for (int u = 0; u < THREADS; u++)
        if (u != t && avail[u] > 0)
          other = 1;
      if (t != streak_thread || !other) begin
        streak_thread  = t;
        streak_entries = 0;
      end
      if (other)
        streak_entries += o.replay_valid[1] ? 2 : 1;
      if (streak_entries > yield_seen_max)
        yield_seen_max = streak_entries;
      if (streak_entries > yield_high() + 12)
        error($sformatf("thread %0d sent %0d entries while another thread waited (yield %0d)",
                        t, streak_entries, yield_high()));
    endfunction

    // ------------------------------------------------------------------------
    // Throughput
    // ------------------------------------------------------------------------

    function void count_capture(verdict_t v);
      capture_cycles++;
      capture_lanes += 2 - $countones(v.hold);
    endfunction

    // Entries a cycle while the walking thread has a pair ready. Gaps where
    // the walk changes thread are left out.
    function void measure_replay(longint c, core_out_t o, core_in_t i, bit replay_go,
                                 int avail [THREADS]);
      check_starvation(c, o, i, avail);
      if (!measure || !i.replay_ready)
        return;
      if (replay_go) begin
        int t;
        t = o.replay_thread;
        if (t != bubble_thread)
          pending_bubbles = 0;
        bubble_thread = t;
        if (avail[t] >= 2) begin
          if (debug && (o.replay_valid != 2'b11 || pending_bubbles > 0))
            $display("DEBUG cycle %0d replay thread %0d valid %b bubbles %0d pos %0d", c, t,
                     o.replay_valid, pending_bubbles, pos_t'(o.replay_tag[0]));
          reinsert_entries += o.replay_valid[1] ? 2 : 1;
          reinsert_cycles  += 1 + pending_bubbles;
        end
        pending_bubbles = 0;
      end else if (bubble_thread >= 0 && avail[bubble_thread] >= 2)
        pending_bubbles++;
    endfunction

    // ------------------------------------------------------------------------
    // Fill to replay
    // ------------------------------------------------------------------------

    function void open_probe(longint c, int t, int m, int avail [THREADS]);
      pos_t     pos;
      bit       quiet;
      if (model.miss_table[t][m].state != MISS_FILLED || model.miss_table[t][m].bind_cycle != c)
        return;
      pos = model.miss_table[t][m].pos;
      if (pos != model.walk[t] || !model.slot[t][index_t'(pos)].captured)
        return;
      quiet = 1;
      for (int u = 0; u < THREADS; u++)
        if (u != t && (avail[u] > 0 || last_present_cycle[u] >= c - 4))
          quiet = 0;
      if (!quiet || model.capture_cycle[t] >= c - 1)
        return;
      probe = '{open: 1, thread: t, pos: pos, fill_cycle: c};
    endfunction

    function void check_probe(longint c, core_out_t o);
      if (!probe.open)
        return;
      if (o.replay_thread != probe.thread) begin
        probe.open = 0;
        return;
      end
      if (pos_t'(o.replay_tag[0]) == probe.pos) begin
        int n;
        n = int'(c - probe.fill_cycle);
        probe.open = 0;
        fill_latency_count++;
        if (n > worst_fill_latency)
          worst_fill_latency = n;
        if (n > FILL_TO_REPLAY_MAX)
          error($sformatf("root thread %0d position %0d presented %0d cycles after its fill",
                          probe.thread, probe.pos, n));
      end
    endfunction

    function void probe_timeout(longint c);
      if (!probe.open)
        return;
      // Outputs hold while replay_ready is low, so the bound does not apply
      if (!trace[c].i.replay_ready || model.capture_cycle[probe.thread] > probe.fill_cycle) begin
        probe.open = 0;
        return;
      end
      if (c > probe.fill_cycle + FILL_TO_REPLAY_MAX) begin
        probe.open = 0;
        fill_latency_count++;
        worst_fill_latency = int'(c - probe.fill_cycle);
        error($sformatf("root thread %0d position %0d not presented within %0d cycles of its fill",
                        probe.thread, probe.pos, FILL_TO_REPLAY_MAX));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void counter_history_clear();
      count_history.delete();
      low_history.delete();
    endfunction

    function void record_counts(longint c);
      for (int t = 0; t < THREADS; t++)
        for (int k = 0; k < COUNTER_KINDS; k++) begin
          count_history[c][t][k] = model.count[t][k];
          low_history[c][t][k]   = model.count_low[t][k];
        end
      if (count_history.exists(c - 4000))
        count_history.delete(c - 4000);
      if (low_history.exists(c - 4000))
        low_history.delete(c - 4000);
      probe_timeout(c);
    endfunction

    // A snapshot falls between the read's start and end, and the unit may
    // count an event a few cycles after the bench does.
    function void settle_counter_reads(longint c);
      for (int k = 0; k < counter_reads.size(); k++) begin
        counter_read_t r;
        longint unsigned low;
        longint unsigned high;
        longint          from;
        r = counter_reads[k];
        if (r.end_cycle < 0 || c < r.end_cycle + 2)
          continue;
        counter_reads.delete(k);
        k--;
        if (r.error)
          continue;
        from = r.start_cycle - 6;
        if (!count_history.exists(from) || !count_history.exists(r.end_cycle)) begin
          // A core reset inside the read is left to the test that made it
          continue;
        end
        low  = low_history[from][r.thread][r.kind];
        high = count_history[r.end_cycle][r.thread][r.kind];
        if (64'(r.value) < low || 64'(r.value) > high)
          error($sformatf("counter thread %0d kind %0d read %0d, the model counted %0d to %0d",
                          r.thread, r.kind, r.value, low, high));
      end
    endfunction

    // ========================================================================
    // AHB master
    // ========================================================================

    function void ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata, int expect_error,
                           bit check_data = 0, bit [31:0] expect_data = 0,
                           bit [31:0] data_mask = 32'hFFFF_FFFF, bit [2:0] size = 3'd2,
                           int max_waits = 0, int idle_before = 0);
      ahb_req_t r;
      r = '{write: write, addr: addr, size: size, wdata: wdata, expect_error: expect_error,
            check_data: check_data, expect_data: expect_data, data_mask: data_mask,
            max_waits: max_waits, counter: 0, counter_thread: 0, counter_kind: 0,
            name: ahb_name++, idle_before: idle_before, seq: 0};
      if (!write && addr >= 12'h040 && addr < 12'h080 && addr[1:0] == 0 && size == 2) begin
        r.counter        = 1;
        r.counter_thread = (addr - 12'h040) >> 4;
        r.counter_kind   = ((addr - 12'h040) >> 2) & 3;
      end
      // The copy of freeze may change from now until the bench sees it land
      if (ctrl_write(r))
        model.freeze_copy(cycle, wdata[0]);
      ahb_queue.push_back(r);
    endfunction

    function bit ctrl_write(ahb_req_t r);
      return r.write && r.addr == 12'h004 && r.size == 2;
    endfunction

    function bit ctrl_write_outstanding();
      foreach (ahb_queue[k])
        if (ctrl_write(ahb_queue[k]))
          return 1;
      return (ahb_pending_valid && ctrl_write(ahb_pending)) ||
             (ahb_data_phase && ctrl_write(ahb_current));
    endfunction

    // STATUS shows no copy in progress, so the core holds the fabric's CTRL
    function void config_landed();
      if (!ctrl_write_outstanding())
        model.freeze_settle(cycle);
    endfunction

    // Expected response of a transfer, or -1 to leave it open
    function int ahb_expected_error(ahb_req_t r);
      bit mapped;
      mapped = r.addr == 12'h000 || r.addr == 12'h004 || r.addr == 12'h008 ||
               (r.addr >= 12'h040 && r.addr < 12'h080 && r.addr[1:0] == 0);
      if (r.size != 2 || !mapped)
        return 1;
      if (r.write && r.addr != 12'h004)
        return 1;
      return r.expect_error;
    endfunction

    // One fabric cycle: outputs are those after the edge, inputs are driven
    // for the next edge. A data phase ends in the cycle whose hreadyout is high.
    function void fab_cycle_step(bit reset_pin, ahb_out_t o, output ahb_in_t i);
      i = '{hsel: 0, haddr: 12'(below(4096)), htrans: 0, hwrite: 1'(below(2)),
            hsize: 3'(below(8)), hwdata: 32'(rand64())};
      fab_cycle++;

      if (debug)
        $display("FAB %0d core %0d pin %b steps %0d hreadyout %b hresp %b data_phase %b", fab_cycle,
                 cycle, reset_pin, fab_reset_steps, o.hreadyout, o.hresp, ahb_data_phase);
      if (!reset_pin) begin
        fab_low_cycle = cycle;
        // The fabric synchronizer may take up to three edges
        fab_reset_steps++;
        if (fab_reset_steps == 1) begin
          model.ctrl = CTRL_RESET;
          model.freeze_copy(cycle, 0);
        end
        if (fab_reset_steps >= 4 && fab_cycle > 4 && (!o.hreadyout || o.hresp))
          error($sformatf("AHB in fabric reset: hreadyout %b hresp %b", o.hreadyout, o.hresp));
        ahb_pending_valid = 0;
        ahb_data_phase    = 0;
        ahb_idle_count    = 0;
        // A transfer offered in the reset must be ignored
        if (ahb_queue.size() > 0 && fab_reset_steps >= 4) begin
          ahb_req_t r;
          r = ahb_queue.pop_front();
          i.hsel   = 1;
          i.htrans = 2'b10;
          i.haddr  = r.addr;
          i.hwrite = r.write;
          i.hsize  = r.size;
          i.hwdata = r.wdata;
        end
        ahb_queue.delete();
        foreach (counter_reads[k])
          if (counter_reads[k].end_cycle < 0)
            counter_reads[k].error = 1;
        foreach (counter_reads[k])
          if (counter_reads[k].end_cycle < 0)
            counter_reads[k].end_cycle = cycle;
        return;
      end
      fab_reset_steps = 0;
      if (o.unknown)
        error("unknown value on an AHB output");

      // The address phase of the last cycle is now in its data phase
      if (ahb_pending_valid) begin
        ahb_pending_valid = 0;
        ahb_current       = ahb_pending;
        ahb_current.expect_error = ahb_expected_error(ahb_pending);
        ahb_data_phase    = 1;
        ahb_error_first   = 0;
        ahb_waits         = 0;
        if (ahb_current.counter)
          counter_reads.push_back('{thread: ahb_current.counter_thread,
                                    kind: ahb_current.counter_kind, start_cycle: cycle,
                                    end_cycle: -1, value: 0, error: 0});
      end
      if (ahb_data_phase)
        i.hwdata = ahb_current.write ? ahb_current.wdata : 32'(rand64());

      // Data phase
      if (ahb_data_phase) begin
        if (ahb_error_first) begin
          if (!o.hreadyout || !o.hresp)
            error($sformatf("AHB %h: second ERROR cycle has hreadyout %b hresp %b",
                            ahb_current.addr, o.hreadyout, o.hresp));
          ahb_finish(1, o.hrdata);
        end else if (!o.hreadyout) begin
          if (o.hresp)
            ahb_error_first = 1;
          else begin
            ahb_waits++;
            if (ahb_waits > ahb_current.max_waits)
              error($sformatf("AHB %h: %0d wait states, at most %0d expected",
                              ahb_current.addr, ahb_waits, ahb_current.max_waits));
          end
        end else begin
          if (o.hresp)
            error($sformatf("AHB %h: ERROR in a single cycle", ahb_current.addr));
          ahb_finish(0, o.hrdata);
        end
      end else if (!o.hreadyout || o.hresp)
        error($sformatf("AHB idle bus: hreadyout %b hresp %b", o.hreadyout, o.hresp));

      // Address phase, sampled at the edge that ends a data phase
      if (ahb_data_phase)
        return;
      if (ahb_idle_count > 0) begin
        ahb_idle_count--;
        if (chance(30)) begin
          i.hsel   = 1;
          i.htrans = chance(50) ? 2'b00 : 2'b01;
        end
      end else if (ahb_queue.size() > 0) begin
        if (ahb_queue[0].idle_before > 0) begin
          ahb_idle_count = ahb_queue[0].idle_before - 1;
          ahb_queue[0].idle_before = 0;
        end else begin
          ahb_req_t r;
          r = ahb_queue.pop_front();
          i.hsel   = 1;
          i.htrans = r.seq ? 2'b11 : 2'b10;
          i.haddr  = r.addr;
          i.hwrite = r.write;
          i.hsize  = r.size;
          ahb_pending_valid = 1;
          ahb_pending       = r;
        end
      end
    endfunction

    bit       ahb_pending_valid;
    ahb_req_t ahb_pending;

    function void ahb_finish(bit err, bit [31:0] data);
      ahb_data_phase = 0;
      if (!err && ctrl_write(ahb_current))
        model.ctrl = ahb_current.wdata & CTRL_MASK;
      if (ahb_current.expect_error >= 0 && err != ahb_current.expect_error[0])
        error($sformatf("AHB %s %h: response %s, expected %s",
                        ahb_current.write ? "write" : "read", ahb_current.addr,
                        err ? "ERROR" : "OKAY", ahb_current.expect_error ? "ERROR" : "OKAY"));
      if (!err && ahb_current.write && data != 0)
        error($sformatf("AHB write %h: hrdata %h in its data phase, expected zero", ahb_current.addr, data));
      if (!err && !ahb_current.write && ahb_current.check_data &&
          ((data ^ ahb_current.expect_data) & ahb_current.data_mask) != 0)
        error($sformatf("AHB read %h: data %h, expected %h under mask %h", ahb_current.addr,
                        data, ahb_current.expect_data, ahb_current.data_mask));
      if (ahb_current.counter)
        for (int k = counter_reads.size() - 1; k >= 0; k--)
          if (counter_reads[k].end_cycle < 0) begin
            counter_reads[k].end_cycle = cycle;
            counter_reads[k].value     = data;
            counter_reads[k].error     = err;
            break;
          end
      ahb_done.push_back('{name: ahb_current.name, error: err, data: data, waits: ahb_waits});
      if (ahb_done.size() > 256)
        void'(ahb_done.pop_front());
    endfunction

    function bit ahb_idle();
      return ahb_queue.size() == 0 && !ahb_data_phase && !ahb_pending_valid && ahb_idle_count == 0;
    endfunction

    // ========================================================================
    // Status for tests
    // ========================================================================

    function void dump_state();
      for (int t = 0; t < THREADS; t++) begin
        slot_t ws;
        ws = model.slot[t][index_t'(model.walk[t])];
        $display("INFO thread %0d walk %0d head %0d tail %0d: walk slot root %0d filled %0d captured %0d miss %0d; pending loads %0d",
                 t, model.walk[t], model.head[t], model.tail[t], ws.is_root, ws.filled, ws.captured,
                 ws.miss_id, pending_load[t].size());
        begin
          pos_t ages [int];
          ages = pending_load[t];
          foreach (ages[k])
            $display("INFO   pending load %0d age %0d", k, ages[k]);
        end
        for (int m = 0; m < MISS_IDS; m++)
          $display("INFO   miss %0d busy %0d shown %0d model state %0d pos %0d", m, miss_busy[t][m],
                   root_shown[t][m], model.miss_table[t][m].state, model.miss_table[t][m].pos);
        if (replayed[t].size() > 0)
          $display("INFO   oldest replayed %0d misses %0d store %0d load %0d", replayed[t][0].pos,
                   replayed[t][0].ins.replay_misses, replayed[t][0].ins.tag.store,
                   replayed[t][0].ins.is_load);
      end
      foreach (check_queue[k])
        $display("INFO check queue: thread %0d age %0d addr %h name %0d fill %0d retries %0d due %0d",
                 check_queue[k].thread, check_queue[k].age, check_queue[k].addr, check_queue[k].name,
                 check_queue[k].fill_miss, check_queue[k].retries, check_queue[k].due);
      foreach (fill_queue[k])
        $display("INFO fill queue: thread %0d miss %0d due %0d", fill_queue[k].thread,
                 fill_queue[k].miss, fill_queue[k].due);
      foreach (model.fill_queue[k])
        $display("INFO model fill queue: thread %0d miss %0d", model.fill_queue[k].thread,
                 model.fill_queue[k].miss);
    endfunction

    function bit thread_quiet(int t);
      if (stream[t].size() != 0 || deferred_live[t] != 0)
        return 0;
      foreach (inflight[k])
        if (inflight[k].thread == t)
          return 0;
      return 1;
    endfunction

    function bit all_quiet();
      for (int t = 0; t < THREADS; t++)
        if (!thread_quiet(t))
          return 0;
      return fill_queue.size() == 0 && check_queue.size() == 0 && check_sent.size() == 0 &&
             entry_queue.size() == 0;
    endfunction

    function int verdict_of(int name, output pos_t age);
      for (int k = verdict_log_name.size() - 1; k >= 0; k--)
        if (verdict_log_name[k] == name) begin
          age = verdict_log_age[k];
          return verdict_log_kind[k];
        end
      age = 0;
      return -1;
    endfunction


    function void report();
      real capture;
      real reinsert;
      $display("INFO cycles %0d, lanes drained %0d, deferred %0d, held %0d (%0d after a hold), replayed %0d, retired %0d, replay misses %0d, fills %0d, checks %0d",
               cycle, drained_lanes, deferred_lanes, held_lanes, shadow_lanes, replay_entries, retired_entries,
               replay_misses_sent, fills_sent, checks_sent);
      $display("INFO store-check size seen between %0d and %0d entries", model.cam_lo, model.cam_hi);
      $display("INFO write queue: drain_ready required low in %0d cycles, required high after a closed cycle in %0d",
               room_falls, room_rises);
      $display("INFO root data compared with memory %0d times, %0d stores merged into held lines, %0d misses of discarded loads dropped, drain_ready timed after %0d core resets",
               memory_checks, line_merges, dropped_misses, rise_checks);
      if (measure || capture_cycles > 0) begin
        capture  = capture_cycles  > 0 ? real'(capture_lanes)    / real'(capture_cycles)  : 0.0;
        reinsert = reinsert_cycles > 0 ? real'(reinsert_entries) / real'(reinsert_cycles) : 0.0;
        $display("INFO capture %0d lanes in %0d offered cycles, reinsert %0d entries in %0d cycles",
                 capture_lanes, capture_cycles, reinsert_entries, reinsert_cycles);
        $display("FIGURE capture_per_cycle %0.3f", capture);
        $display("FIGURE reinsert_per_cycle %0.3f", reinsert);
      end
      if (fill_latency_count > 0)
        $display("FIGURE fill_to_replay_cycles %0d", worst_fill_latency);
      $display("INFO largest slice replayed %0d entries of %0d, largest store check %0d stores of %0d",
               slice_entries_max, BANK_ENTRIES, store_entries_max, STORE_ENTRIES);
      if (slice_figure && errors == 0)
        $display("FIGURE slice_entries %0d", slice_entries_max);
      if (store_figure && errors == 0)
        $display("FIGURE store_entries %0d", store_entries_max);
      if (decision_figure)
        report_decision();
    endfunction

    // The figures must not pass empty
    function void report_decision();
      int sources;
      sources = 0;
      for (int k = 0; k < 3; k++)
        if (back_to_back_source[k] > 0)
          sources++;
      $display("INFO back-to-back lanes by source %0d %0d %0d, by destination %0d",
               back_to_back_source[0], back_to_back_source[1], back_to_back_source[2],
               back_to_back_destinations);
      $display("FIGURE decision_latency_cycles %0d", worst_decision_latency);
      $display("FIGURE back_to_back_dependent_drains %0d", back_to_back_drains);
      $display("FIGURE back_to_back_sources %0d", sources);
      $display("FIGURE back_to_back_destinations %0d", back_to_back_destinations);
      $display("FIGURE pair_dependent_drains %0d", pair_dependent_drains);
      if (worst_decision_latency < 0)
        error("no drain decision was timed");
      else if (worst_decision_latency > 1)
        error($sformatf("drain decision took %0d cycles, the interface allows one",
                        worst_decision_latency));
      if (back_to_back_drains == 0)
        error("no drain depended on the decision of the cycle before");
      if (sources < 3)
        error($sformatf("back-to-back dependences on %0d of the three sources", sources));
      if (back_to_back_destinations == 0)
        error("no back-to-back dependence on a destination");
      if (pair_dependent_drains == 0)
        error("no lane 1 depended on lane 0 of its pair");
    endfunction

  endclass

endpackage
