// ============================================================================
// wakefield_dq_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module wakefield_dq_tb;

  import dq_model_pkg::*;
  import dq_bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  realtime core_period;
  realtime fab_period;
  realtime fab_phase;

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;

  bit   core_reset_level = 1'b0;
  bit   fab_reset_level  = 1'b0;
  bit   started          = 1'b0;

  event core_tick;
  event fab_tick;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [1:0]            drain_valid;
  logic [1:0]            drain_thread;
  logic [33:0]           drain_tag0;
  logic [33:0]           drain_tag1;
  logic [127:0]          drain_entry0;
  logic [127:0]          drain_entry1;
  logic [3:0]            drain_ready;
  logic                  drain_verdict_valid;
  logic [1:0]            drain_defer;
  logic [1:0]            drain_hold;
  logic [5:0]            drain_poison;
  logic [2*POS_BITS-1:0] drain_age;

  logic [1:0]            replay_valid;
  logic [1:0]            replay_thread;
  logic [127:0]          replay_entry0;
  logic [127:0]          replay_entry1;
  logic [POS_BITS:0]     replay_tag0;
  logic [POS_BITS:0]     replay_tag1;
  logic                  replay_ready;
  logic [1:0]            replay_retire_valid;
  logic [1:0]            replay_retire_thread;
  logic                  replay_miss_valid;
  logic [1:0]            replay_miss_thread;
  logic [POS_BITS-1:0]   replay_miss_pos;
  logic [2:0]            replay_miss_id;

  logic                  fill_valid;
  logic [1:0]            fill_thread;
  logic [2:0]            fill_miss;
  logic [63:0]           fill_data;
  logic                  fill_ready;

  logic                  stchk_valid;
  logic [1:0]            stchk_thread;
  logic [POS_BITS-1:0]   stchk_age;
  logic [39:0]           stchk_addr;
  logic [7:0]            stchk_mask;
  logic                  stchk_ready;
  logic                  stchk_rsp_valid;
  logic                  stchk_rsp_hit;
  logic                  stchk_rsp_fwd;
  logic [63:0]           stchk_rsp_data;

  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic [7:0]            scan_out;

`ifdef DQ_DEEP
  wakefield_dq_deep dut (
`else
  wakefield_dq dut (
`endif
    .core_clk             (core_clk),
    .fab_clk              (fab_clk),
    .core_rst_n           (core_rst_n),
    .fab_rst_n            (fab_rst_n),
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
    .replay_valid         (replay_valid),
    .replay_thread        (replay_thread),
    .replay_entry0        (replay_entry0),
    .replay_entry1        (replay_entry1),
    .replay_tag0          (replay_tag0),
    .replay_tag1          (replay_tag1),
    .replay_ready         (replay_ready),
    .replay_retire_valid  (replay_retire_valid),
    .replay_retire_thread (replay_retire_thread),
    .replay_miss_valid    (replay_miss_valid),
    .replay_miss_thread   (replay_miss_thread),
    .replay_miss_pos      (replay_miss_pos),
    .replay_miss_id       (replay_miss_id),
    .fill_valid           (fill_valid),
    .fill_thread          (fill_thread),
    .fill_miss            (fill_miss),
    .fill_data            (fill_data),
    .fill_ready           (fill_ready),
    .stchk_valid          (stchk_valid),
    .stchk_thread         (stchk_thread),
    .stchk_age            (stchk_age),
    .stchk_addr           (stchk_addr),
    .stchk_mask           (stchk_mask),
    .stchk_ready          (stchk_ready),
    .stchk_rsp_valid      (stchk_rsp_valid),
    .stchk_rsp_hit        (stchk_rsp_hit),
    .stchk_rsp_fwd        (stchk_rsp_fwd),
    .stchk_rsp_data       (stchk_rsp_data),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .scan_en              (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  dq_bench bench;
  string   test;
  int      seed;
  int      store_entries;
  real     period_arg;
  realtime time_limit;

  // LSU rules broken on request, to see the checks fail
  bit      orphan_fill_arg;
  bit      old_ids_arg;

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    wait (started);
    #(fab_phase);
    forever begin
      #(fab_period / 2.0) fab_clk = ~fab_clk;
    end
  end

  // ==========================================================================
  // Core-clock agents
  // ==========================================================================

  // Inputs change a quarter period after the edge, when the outputs have
  // settled, so that issue can use drain_ready in the cycle it sees it.
  initial begin
    core_out_t o;
    core_in_t  i;
    wait (started);
    forever begin
      @(posedge core_clk);
      #(core_period / 4.0);
      o.drain_ready   = drain_ready;
      o.verdict_valid = drain_verdict_valid;
      o.defer         = drain_defer;
      o.hold          = drain_hold;
      o.poison        = drain_poison;
      o.age           = drain_age;
      o.replay_valid  = replay_valid;
      o.replay_thread = replay_thread;
      o.replay_entry  = {replay_entry1, replay_entry0};
      o.replay_tag    = {replay_tag1, replay_tag0};
      o.fill_ready    = fill_ready;
      o.stchk_ready   = stchk_ready;
      o.rsp_valid     = stchk_rsp_valid;
      o.rsp_hit       = stchk_rsp_hit;
      o.rsp_fwd       = stchk_rsp_fwd;
      o.rsp_data      = stchk_rsp_data;
      o.unknown       = $isunknown({drain_ready, drain_verdict_valid, drain_defer, drain_hold,
                                    replay_valid, fill_ready, stchk_ready, stchk_rsp_valid});
      core_rst_n = core_reset_level;
      bench.core_cycle(core_reset_level, o, i);
      drain_valid          = i.drain_valid;
      drain_thread         = i.drain_thread;
      drain_tag0           = i.drain_tag[0];
      drain_tag1           = i.drain_tag[1];
      drain_entry0         = i.drain_entry[0];
      drain_entry1         = i.drain_entry[1];
      replay_ready         = i.replay_ready;
      replay_retire_valid  = i.retire_valid;
      replay_retire_thread = i.retire_thread;
      replay_miss_valid    = i.miss_valid;
      replay_miss_thread   = i.miss_thread;
      replay_miss_pos      = i.miss_pos;
      replay_miss_id       = i.miss_id;
      fill_valid           = i.fill_valid;
      fill_thread          = i.fill_thread;
      fill_miss            = i.fill_miss;
      fill_data            = i.fill_data;
      stchk_valid          = i.stchk_valid;
      stchk_thread         = i.stchk_thread;
      stchk_age            = i.stchk_age;
      stchk_addr           = i.stchk_addr;
      stchk_mask           = i.stchk_mask;
      -> core_tick;
    end
  end

  // ==========================================================================
  // Fabric-clock agent
  // ==========================================================================

  initial begin
    ahb_out_t o;
    ahb_in_t  i;
    wait (started);
    forever begin
      @(posedge fab_clk);
      #(fab_period / 4.0);
      o.hrdata    = ahb_hrdata;
      o.hreadyout = ahb_hreadyout;
      o.hresp     = ahb_hresp;
      o.unknown   = $isunknown({ahb_hreadyout, ahb_hresp});
      fab_rst_n = fab_reset_level;
      bench.fab_cycle_step(fab_reset_level, o, i);
      ahb_hsel   = i.hsel;
      ahb_haddr  = i.haddr;
      ahb_htrans = i.htrans;
      ahb_hwrite = i.hwrite;
      ahb_hsize  = i.hsize;
      ahb_hwdata = i.hwdata;
      -> fab_tick;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (started);
    while ($realtime < time_limit && !bench.stop_request)
      #(core_period * 64.0);
    if (!bench.stop_request)
      $display("ERROR watchdog: test %s still running at %0t ns", test, $realtime);
    #(core_period * 8.0);
    finish_run(1);
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic fab_cycles(int n);
    repeat (n) @(fab_tick);
  endtask

  task automatic finish_run(bit failed);
    bench.report();
    $display("FIGURE cycles %0d", bench.cycle);
    if (failed || bench.errors > 0) begin
      $display("INFO %0d errors", bench.errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // Both resets for the minimum length from time zero, with the inputs
  // toggling or held still
  task automatic power_on(bit quiet = 0);
    bench.garbage_inputs = !quiet;
    core_reset_level = 0;
    fab_reset_level  = 0;
    #(40.0);
    @(core_tick);
    core_reset_level = 1;
    fab_reset_level  = 1;
    bench.garbage_inputs = 1;
    wait_core_ready(200);
    cycles(4);
  endtask

  task automatic wait_core_ready(int limit);
    int n;
    bit [31:0] status;
    bit        err;
    n = 0;
    do begin
      ahb_read(12'h008, status, err);
      n++;
      if (n > limit) begin
        bench.error("STATUS never showed the core out of reset with no copy in progress");
        return;
      end
    end while (err || status[1:0] != 2'b01);
    bench.yield_prev     = bench.yield_count;
    bench.config_settled = 1;
    bench.config_landed();
  endtask

  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, int expect_error,
                              int max_waits, output bit [31:0] data, output bit err,
                              input bit [2:0] size = 3'd2);
    int   name;
    int   guard;
    bench.ahb_push(write, addr, wdata, expect_error, 0, 0, 0, size, max_waits);
    name  = bench.ahb_name - 1;
    guard = 0;
    data  = 0;
    err   = 0;
    forever begin
      @(fab_tick);
      foreach (bench.ahb_done[k])
        if (bench.ahb_done[k].name == name) begin
          data = bench.ahb_done[k].data;
          err  = bench.ahb_done[k].error;
          return;
        end
      if (!fab_reset_level)
        return;
      guard++;
      if (guard > 400) begin
        bench.error($sformatf("AHB transfer to %h never ended", addr));
        return;
      end
    end
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, output bit err);
    bit core_side;
    core_side = addr >= 12'h040;
    ahb_transfer(0, addr, 0, -1, core_side ? 64 : 0, data, err);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit        err;
    ahb_transfer(1, addr, data, -1, 64, unused, err);
  endtask

  // CTRL write, then wait for the copy to reach the core
  task automatic set_ctrl(bit [31:0] value);
    bench.config_settled = 0;
    bench.enables_known  = 0;
    bench.yield_prev     = bench.yield_count;
    bench.yield_count    = value[15:8];
    ahb_write(12'h004, value);
    wait_core_ready(200);
    for (int t = 0; t < THREADS; t++)
      bench.thread_enabled[t] = value[4 + t];
    bench.yield_prev     = bench.yield_count;
    bench.config_settled = 1;
    bench.enables_known  = 1;
  endtask

  // The default configuration after a fabric reset has reached the core
  task automatic wait_default_config();
    wait_core_ready(200);
    bench.enables_known = 1;
  endtask

  task automatic read_counter(int t, int kind, output bit [31:0] value, output bit err);
    ahb_read(12'h040 + 12'(16 * t + 4 * kind), value, err);
  endtask

  // Every counter against the model, with the core quiet
  task automatic check_counters_exact();
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++) begin
        bit [31:0] value;
        bit        err;
        read_counter(t, k, value, err);
        if (err)
          bench.error($sformatf("counter thread %0d kind %0d read ERROR", t, k));
        else if (k == KIND_REPLAYED || bench.model.count_low[t][k] != bench.model.count[t][k]) begin
          if (64'(value) < bench.model.count_low[t][k] || 64'(value) > bench.model.count[t][k])
            bench.error($sformatf("counter thread %0d kind %0d is %0d, the model counted %0d to %0d",
                                  t, k, value, bench.model.count_low[t][k], bench.model.count[t][k]));
        end else if (64'(value) != bench.model.count[t][k])
          bench.error($sformatf("counter thread %0d kind %0d is %0d, the model counted %0d",
                                t, k, value, bench.model.count[t][k]));
      end
  endtask

  task automatic wait_quiet(int limit);
    int n;
    n = 0;
    while (!bench.all_quiet()) begin
      cycles(1);
      n++;
      if (n > limit) begin
        bench.error($sformatf("work still outstanding after %0d cycles", limit));
        bench.dump_state();
        for (int t = 0; t < THREADS; t++)
          $display("INFO thread %0d: stream %0d, deferred %0d, replayed %0d, walk %0d head %0d tail %0d",
                   t, bench.stream[t].size(), bench.deferred_live[t], bench.replayed[t].size(),
                   bench.model.walk[t], bench.model.head[t], bench.model.tail[t]);
        return;
      end
    end
    cycles(6);
  endtask

  task automatic wait_thread_quiet(int t, int limit);
    int n;
    n = 0;
    while (!bench.thread_quiet(t)) begin
      cycles(1);
      n++;
      if (n > limit) begin
        bench.error($sformatf("thread %0d: work still outstanding after %0d cycles", t, limit));
        bench.dump_state();
        $display("INFO thread %0d: stream %0d, deferred %0d, replayed %0d, walk %0d head %0d tail %0d",
                 t, bench.stream[t].size(), bench.deferred_live[t], bench.replayed[t].size(),
                 bench.model.walk[t], bench.model.head[t], bench.model.tail[t]);
        return;
      end
    end
  endtask

  // The miss ID that the LSU gave a deferred root
  function automatic int root_miss(int t, int name);
    pos_t age;
    if (bench.verdict_of(name, age) != EXPECT_DEFER || !bench.deferred_at[t].exists(int'(age))) begin
      bench.error($sformatf("instruction %0d of thread %0d is not a deferred root", name, t));
      return 0;
    end
    return bench.deferred_at[t][int'(age)].tag.miss;
  endfunction

  task automatic wait_sent(int t, int limit);
    int n;
    n = 0;
    while (bench.stream[t].size() > 0 || bench.inflight_lanes(t) > 0) begin
      cycles(1);
      n++;
      if (n > limit) begin
        bench.error($sformatf("thread %0d instructions not sent after %0d cycles", t, limit));
        return;
      end
    end
  endtask

  // The first verdict of an instruction, and its age
  function automatic pos_t age_of(int name);
    pos_t age;
    void'(bench.verdict_of(name, age));
    return age;
  endfunction

  // A directed check with its expected response
  task automatic directed_check(int t, pos_t age, bit [39:0] addr, bit [7:0] mask,
                                int expect_hit, int expect_fwd, bit [63:0] expect_data = 0,
                                int delay = 1);
    bench.queue_check(t, age, addr, mask, delay, -1, expect_hit, expect_fwd, expect_data);
    cycles(delay + CHECK_LATENCY + 4);
  endtask

  // ==========================================================================
  // Instruction streams
  // ==========================================================================

  // One missed load, then instructions that read it or not
  int recent_dest [THREADS][$];

  task automatic random_slice(int t, int length, int profile);
    int         head_dest;
    int         recent [$];
    instr_t     ins;
    head_dest = bench.between(1, 59);
    // Dependents of the last slice's miss mix with this one's
    if (profile == 0)
      recent = recent_dest[t];
    ins = bench.root(head_dest, bench.between(0, 63), {24'h0, 16'(bench.below(65536))});
    if (profile == 0)
      ins.fill_delay = bench.between(60, 140);
    bench.push(t, ins);
    recent.push_back(head_dest);

    for (int n = 0; n < length; n++) begin
      int choice;
      int dest;
      int src;
      choice = bench.below(100);
      dest   = bench.between(1, profile == 0 ? 59 : 63);
      src    = bench.chance(75) ? recent[bench.below(recent.size())] : bench.between(0, 63);
      if (profile == 0) begin
        // No lane with two register sources, and store bases in registers
        // that the slices never write
        if (choice < 6)
          ins = bench.store(bench.between(60, 63), src, pool_addr(t), 8'hFF, bench.rand64());
        else if (choice < 16)
          ins = bench.load(dest, src, pool_addr(t), 8'(1 << bench.below(8)));
        else
          ins = bench.alu(dest, src);
      end else begin
        if (choice < 10)
          ins = bench.store(bench.chance(70) ? bench.between(0, 63) : src, src, pool_addr(t),
                            pool_mask(), bench.rand64());
        else if (choice < 24) begin
          ins = bench.load(dest, src, pool_addr(t), pool_mask());
          if (bench.chance(8))
            ins.replay_misses = 1;
        end else if (choice < 30)
          ins = bench.alu(dest, src, bench.between(0, 63));
        else if (choice < 33)
          ins = bench.alu(dest, src, bench.between(0, 63), bench.between(0, 63));
        else if (choice < 36) begin
          ins = bench.root(dest, bench.between(0, 63), pool_addr(t));
        end else if (choice < 40)
          ins = bench.alu(-1, src);
        else
          ins = bench.alu(dest, src);
      end
      bench.push(t, ins);
      if (ins.tag.dest_valid) begin
        recent.push_back(dest);
        if (recent.size() > 6)
          void'(recent.pop_front());
      end
    end
    recent_dest[t] = recent;
  endtask

  // A few addresses per thread, so that loads meet stores
  function automatic bit [39:0] pool_addr(int t);
    return {20'h00012, 2'(t), 15'(bench.below(6) * 8 + (bench.chance(20) ? 4 : 0)), 3'(bench.below(8))};
  endfunction

  function automatic bit [7:0] pool_mask();
    case (bench.below(5))
      0:       return 8'hFF;
      1:       return 8'h0F;
      2:       return 8'hF0;
      3:       return 8'h03;
      default: return 8'(1 << bench.below(8));
    endcase
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    int window;
    power_on();
    bench.replay_check_percent = 30;
    bench.check_percent        = 60;
    bench.early_valid_percent  = 0;
    bench.pair_percent         = 100;
    bench.retire_min           = 1;
    bench.retire_max           = 2;
    bench.fill_min             = 60;
    bench.fill_max             = 140;
    window = 6000;

    // Slices on every thread, each begun before the last one drains
    fork
      begin
        for (int n = 0; n < window + 400; n++) begin
          for (int t = 0; t < THREADS; t++)
            if (bench.stream[t].size() < 8)
              random_slice(t, bench.between(24, 64), 0);
          if (n == 400) begin
            bench.measure = 1;
            $display("FIGURE window_start_ns %0d", longint'($realtime));
          end
          if (n % 1000 == 999)
            for (int t = 0; t < THREADS; t++)
              for (int k = 0; k < COUNTER_KINDS; k++)
                bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * k), 0, 0, 0, 0, 0, 3'd2, 64);
          cycles(1);
        end
        bench.measure = 0;
        $display("FIGURE window_end_ns %0d", longint'($realtime));
      end
    join

    wait_quiet(4000);

    // After the window, a held lane on each thread in turn with younger
    // lanes sent behind it two a cycle. Issue serves one thread a cycle, so
    // the thread sends alone for its lanes to fall in the hold shadow.
    for (int t = 0; t < THREADS; t++) begin
      instr_t r;
      r = bench.root(59, 0, 40'hB_0000 + 40'(t * 64));
      r.fill_delay = 24;
      bench.push(t, r);
      bench.push(t, bench.alu(59, 60, 61));
      for (int k = 0; k < 8; k++)
        bench.push(t, bench.alu(1 + k, 0));
      wait_thread_quiet(t, 400);
    end
    wait_quiet(400);
    check_counters_exact();
  endtask

  task automatic test_idle();
    power_on();

    // One slice a thread, so that the checks have something behind them
    for (int t = 0; t < THREADS; t++)
      random_slice(t, 12, 0);
    wait_quiet(2000);
    check_counters_exact();

    // All threads enabled and nothing deferred, with the pins of the links
    // that transfer nothing toggling as in every other run
    cycles(8);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(2000);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    check_counters_exact();
  endtask

  // Fill to replay with the root at its walk start and no other walk
  task automatic test_fill_latency();
    power_on();
    bench.fill_auto = 0;
    for (int round = 0; round < 12; round++) begin
      int     t;
      instr_t r;
      int     deps;
      t    = round % THREADS;
      deps = round / THREADS;
      r = bench.root(10, 11, 40'h1000 + 40'(round * 8));
      bench.push(t, r);
      for (int k = 0; k < 3 + deps; k++)
        bench.push(t, bench.alu(12 + k, 10));
      wait_sent(t, 100);
      cycles(16);
      bench.schedule_fill(t, root_miss(t, r.name), 0);
      wait_quiet(400);
    end
    if (bench.fill_latency_count < 12)
      bench.error($sformatf("fill to replay measured on %0d of 12 fills", bench.fill_latency_count));

    bench.keep_replay_id = 0;
    // A filled root, its miss ID reused at once, and dependents sent
    // between a fill and the replay of its root
    begin
      instr_t z, a, b;
      int     u;
      u = 3;
      z = bench.root(1, 2, 40'h3_0000);
      bench.push(u, z);
      for (int k = 0; k < 4; k++)
        bench.push(u, bench.alu(10 + k, 1));
      a = bench.root(3, 2, 40'h3_1000);
      bench.push(u, a);
      for (int k = 0; k < 14; k++)
        bench.push(u, bench.alu(20 + k, k % 2 == 0 ? 1 : 3));
      wait_sent(u, 100);
      bench.schedule_fill(u, root_miss(u, a.name), 1);
      cycles(2);
      b = bench.root(5, 2, 40'h3_2000);
      b.tag.miss      = 3'(root_miss(u, a.name));
      b.miss_assigned = 1;
      bench.miss_busy[u][b.tag.miss]  = 1;
      bench.root_shown[u][b.tag.miss] = 0;
      bench.root_owner[u][b.tag.miss] = b.name;
      bench.push(u, b);
      for (int k = 0; k < 6; k++)
        bench.push(u, bench.alu(40 + k, 5));
      wait_sent(u, 100);
      bench.schedule_fill(u, root_miss(u, b.name), 5);
      cycles(20);
      bench.schedule_fill(u, root_miss(u, z.name), 0);
      for (int k = 0; k < 8; k++) begin
        instr_t d;
        d = bench.alu(50 + k, 1);
        d.expect_first = EXPECT_DEFER;
        d.single = 1;
        bench.push(u, d);
        cycles(1);
      end
      wait_thread_quiet(u, 600);
    end

  endtask

  task automatic test_decision();
    instr_t a, b, d, r, s;
    int     t;
    power_on();
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;
    bench.early_valid_percent  = 0;
    bench.decision_figure      = 1;
    t = 0;

    // Root, then the pair rules
    r = bench.root(1, 2, 40'h2000);
    r.expect_first = EXPECT_DEFER;
    bench.push(t, r);
    wait_sent(t, 50);
    bench.pair_percent = 100;

    a = bench.alu(3, 1);
    a.expect_first = EXPECT_DEFER;
    a.expect_poison = 3'b001;
    b = bench.alu(4, 3);
    b.expect_first = EXPECT_DEFER;
    b.expect_poison = 3'b001;
    bench.push(t, a);
    bench.push(t, b);
    wait_sent(t, 50);

    // Lane 1 writes lane 0's destination
    a = bench.alu(5, 1);
    a.expect_first = EXPECT_DEFER;
    b = bench.alu(5, 6);
    b.expect_first = EXPECT_DEFER;
    b.expect_poison = 3'b000;
    bench.push(t, a);
    bench.push(t, b);
    wait_sent(t, 50);

    // Lane 1 reads lane 0's destination, lane 0 executes
    a = bench.alu(7, 8);
    a.expect_first = EXPECT_EXECUTE;
    b = bench.alu(9, 7);
    b.expect_first = EXPECT_EXECUTE;
    b.expect_poison = 3'b000;
    bench.push(t, a);
    bench.push(t, b);
    wait_sent(t, 50);

    // Write after write through a deferred register
    a = bench.alu(3, 0);
    a.expect_first = EXPECT_DEFER;
    a.expect_poison = 3'b000;
    a.single = 1;
    bench.push(t, a);
    wait_sent(t, 50);

    // Deferred with one ready source, held with two
    a = bench.alu(20, 1, 8);
    a.expect_first = EXPECT_DEFER;
    a.expect_poison = 3'b001;
    a.single = 1;
    bench.push(t, a);
    wait_sent(t, 50);
    a = bench.alu(21, 8, 1);
    a.expect_first = EXPECT_DEFER;
    a.expect_poison = 3'b010;
    a.single = 1;
    bench.push(t, a);
    wait_sent(t, 50);
    a = bench.alu(22, 8, 9, 1);
    a.expect_first = EXPECT_HOLD;
    a.expect_poison = 3'b100;
    b = bench.alu(23, 8);
    b.expect_first = EXPECT_HOLD;
    bench.push(t, a);
    bench.push(t, b);
    cycles(6);
    bench.send_enabled[t] = 0;
    cycles(4);
    bench.stream[t].delete();
    bench.send_enabled[t] = 1;
    a = bench.alu(5, 8, 9);
    a.expect_first = EXPECT_HOLD;
    a.single = 1;
    bench.push(t, a);
    cycles(6);
    bench.send_enabled[t] = 0;
    cycles(4);
    bench.stream[t].delete();
    bench.send_enabled[t] = 1;

    // Lane 1 held alone
    a = bench.alu(24, 8);
    a.expect_first = EXPECT_EXECUTE;
    b = bench.alu(3, 8, 9);
    b.expect_first = EXPECT_HOLD;
    bench.push(t, a);
    bench.push(t, b);
    cycles(6);
    bench.send_enabled[t] = 0;
    cycles(4);
    bench.stream[t].delete();
    bench.send_enabled[t] = 1;

    // Stores: base and data ready, base poisoned, data poisoned
    s = bench.store(8, 9, 40'h3000, 8'hFF, 64'h1111_2222_3333_4444);
    s.expect_first = EXPECT_DEFER;
    s.expect_poison = 3'b000;
    s.single = 1;
    bench.push(t, s);
    s = bench.store(1, 9, 40'h3100, 8'hFF, 64'h5555);
    s.expect_first = EXPECT_DEFER;
    s.expect_poison = 3'b001;
    s.single = 1;
    bench.push(t, s);
    s = bench.store(8, 1, 40'h3200, 8'hFF, 64'h6666);
    s.expect_first = EXPECT_DEFER;
    s.expect_poison = 3'b010;
    s.single = 1;
    bench.push(t, s);
    wait_sent(t, 50);
    a = bench.load(25, 8, 40'h3000, 8'h0F);
    a.expect_first = EXPECT_EXECUTE;
    a.single = 1;
    bench.push(t, a);
    wait_sent(t, 50);
    cycles(4);
    // The store with its base in flight is older than this load, so it hits
    directed_check(t, age_of(a.name), 40'h3000, 8'h0F, 1, 0);

    // A miss ID still in use holds its root
    d = bench.root(26, 8, 40'h4000);
    d.tag.miss = root_miss(t, r.name);
    d.miss_assigned = 1;
    d.expect_first  = EXPECT_HOLD;
    d.single        = 1;
    bench.push(t, d);
    cycles(8);
    bench.send_enabled[t] = 0;
    cycles(6);
    bench.stream[t].delete();
    bench.send_enabled[t] = 1;

    // Accumulator loop on a second thread
    begin
      instr_t acc_root;
      int     u;
      u = 1;
      acc_root = bench.root(20, 2, 40'h5000);
      bench.push(u, acc_root);
      for (int k = 0; k < 24; k++) begin
        a = bench.alu(21, 21, 20);
        a.expect_first = EXPECT_DEFER;
        bench.push(u, a);
      end
      wait_sent(u, 200);
      bench.schedule_fill(u, root_miss(u, acc_root.name), 3);
      wait_thread_quiet(u, 400);
      a = bench.alu(21, 21, 22);
      a.expect_first = EXPECT_EXECUTE;
      a.single = 1;
      bench.push(u, a);
      wait_sent(u, 50);
    end

    // A reader keeps the poison after its producer retires
    begin
      instr_t war_root;
      instr_t reader;
      int     u;
      u = 2;
      war_root = bench.root(30, 2, 40'h6000);
      bench.push(u, war_root);
      reader = bench.alu(31, 30, 8);
      reader.expect_first  = EXPECT_DEFER;
      reader.expect_poison = 3'b001;
      bench.push(u, reader);
      wait_sent(u, 50);
      bench.retire_block[reader.name] = 1;
      bench.schedule_fill(u, root_miss(u, war_root.name), 2);
      cycles(40);
      a = bench.alu(30, 0);
      a.expect_first = EXPECT_DEFER;
      a.single = 1;
      bench.push(u, a);
      wait_sent(u, 50);
      bench.retire_block.delete(reader.name);
      wait_thread_quiet(u, 400);
      a = bench.alu(30, 0);
      a.expect_first = EXPECT_EXECUTE;
      a.single = 1;
      bench.push(u, a);
      wait_sent(u, 50);
    end

    // A decision in the cycle of a retire still sees the poison
    begin
      instr_t same_root;
      instr_t producer;
      int     u;
      u = 3;
      same_root = bench.root(40, 2, 40'h7000);
      bench.push(u, same_root);
      producer = bench.alu(41, 40);
      bench.push(u, producer);
      wait_sent(u, 50);
      bench.retire_block[producer.name] = 1;
      bench.schedule_fill(u, root_miss(u, same_root.name), 2);
      cycles(40);
      bench.send_enabled[u] = 0;
      a = bench.alu(42, 40);
      a.expect_first = EXPECT_DEFER;
      a.single = 1;
      bench.push(u, a);
      b = bench.alu(43, 41);
      b.expect_first = EXPECT_EXECUTE;
      b.single = 1;
      bench.push(u, b);
      @(core_tick);
      bench.retire_block.delete(producer.name);
      bench.send_enabled[u] = 1;
      wait_sent(u, 50);
    end

    // Release the first thread
    bench.schedule_fill(t, root_miss(t, r.name), 1);
    wait_quiet(1000);

    // Hold shadow: a store held on a full store check while a retire frees
    // an entry, a younger store in the next cycle that must be held, and the
    // held store sent again three cycles after its drain
    begin
      instr_t cam_root, x, y, z;
      instr_t cam_stores [$];
      longint sent;
      int     u;
      u = 1;
      cam_root = bench.root(50, 2, 40'hA_0000);
      bench.push(u, cam_root);
      for (int k = 0; k < STORE_ENTRIES; k++) begin
        s = bench.store(8, 9, 40'hA_1000 + 40'(8 * k), 8'hFF, bench.rand64());
        s.expect_first = EXPECT_DEFER;
        cam_stores.push_back(s);
        bench.push(u, s);
      end
      wait_sent(u, 200);
      bench.retire_block[cam_stores[0].name] = 1;
      bench.retire_block[cam_stores[1].name] = 1;
      bench.schedule_fill(u, root_miss(u, cam_root.name), 1);
      cycles(60);

      bench.send_enabled[u] = 0;
      x = bench.store(8, 9, 40'hA_2000, 8'hFF, 64'h7A7A);
      x.expect_first = EXPECT_HOLD;
      x.expect_later = EXPECT_DEFER;
      x.single       = 1;
      y = bench.store(8, 9, 40'hA_2008, 8'hFF, 64'h7B7B);
      y.single = 1;
      z = bench.alu(51, 8);
      z.single = 1;
      bench.push(u, x);
      bench.push(u, y);
      bench.push(u, z);
      @(core_tick);
      bench.retire_block.delete(cam_stores[0].name);
      bench.send_enabled[u] = 1;
      cycles(12);

      sent = bench.send_cycles[x.name][0];
      if (bench.last_retire_cycle[u] != sent)
        bench.error($sformatf("retire in cycle %0d, the held store was sent in %0d",
                              bench.last_retire_cycle[u], sent));
      if (bench.send_cycles[x.name].size() < 2 || bench.send_cycles[x.name][1] != sent + 3)
        bench.error("held store not sent again three cycles after its drain");
      if (bench.send_cycles[y.name][0] != sent + 1 || !bench.cancelled_names.exists(y.name))
        bench.error("younger store not sent and held in the cycle after the held drain");
      if (bench.send_cycles[z.name][0] != sent + 2 || !bench.cancelled_names.exists(z.name))
        bench.error("independent lane not sent and held two cycles after the held drain");
      bench.retire_block.delete(cam_stores[1].name);
      wait_thread_quiet(u, 600);
    end

    // Back-to-back decisions, one drain a cycle. Each reads or writes a
    // register that the drain of the cycle before made poisoned, through
    // src0, src1, src2 and the destination, then two pairs whose lane 1
    // reads or writes the destination of a deferred lane 0.
    begin
      instr_t chain [$];
      instr_t chain_root;
      instr_t pair_root;
      longint first;
      int     u;
      u = 2;
      chain_root = bench.root(10, 2, 40'h8000);
      chain.push_back(chain_root);
      a = bench.alu(11, 10);
      a.expect_poison = 3'b001;
      chain.push_back(a);
      a = bench.alu(12, -1, 11);
      a.expect_poison = 3'b010;
      chain.push_back(a);
      a = bench.alu(13, -1, -1, 12);
      a.expect_poison = 3'b100;
      chain.push_back(a);
      a = bench.alu(13, 1);
      a.expect_poison = 3'b000;
      chain.push_back(a);
      foreach (chain[k]) begin
        chain[k].expect_first = EXPECT_DEFER;
        chain[k].single       = 1;
      end

      pair_root = bench.root(14, 2, 40'h8100);
      pair_root.expect_first = EXPECT_DEFER;
      chain.push_back(pair_root);
      a = bench.alu(15, 14);
      a.expect_first  = EXPECT_DEFER;
      a.expect_poison = 3'b001;
      chain.push_back(a);
      a = bench.alu(16, 15);
      a.expect_first  = EXPECT_DEFER;
      a.expect_poison = 3'b001;
      chain.push_back(a);
      a = bench.alu(16, 1);
      a.expect_first  = EXPECT_DEFER;
      a.expect_poison = 3'b000;
      chain.push_back(a);

      foreach (chain[k])
        bench.push(u, chain[k]);
      wait_sent(u, 50);

      // One drain a cycle, the pairs on the last two
      first = bench.send_cycles[chain[0].name][0];
      foreach (chain[k]) begin
        longint due;
        due = first + (k < 5 ? k : 5 + (k - 5) / 2);
        if (bench.send_cycles[chain[k].name][0] != due)
          bench.error($sformatf("back-to-back case: instruction %0d of the chain sent in cycle %0d, not %0d",
                                k, bench.send_cycles[chain[k].name][0], due));
      end
      bench.schedule_fill(u, root_miss(u, chain_root.name), 2);
      bench.schedule_fill(u, root_miss(u, pair_root.name), 4);
      wait_thread_quiet(u, 400);
    end

    // The hold for a miss ID in use ends once the fill is written
    d = bench.root(26, 8, 40'h4000);
    d.expect_first = EXPECT_DEFER;
    bench.push(t, d);
    wait_sent(t, 50);
    bench.fill_auto = 1;
    bench.schedule_fill(t, root_miss(t, d.name), 5);
    wait_quiet(400);
    check_counters_exact();
  endtask


  task automatic test_stores();
    instr_t   r, s1, s2, s3, s4, s5, l1, l2, l3, l5, ld_def;
    bit [63:0] data2;
    bit [63:0] data3;
    int t;
    power_on();
    bench.store_figure         = 1;
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;
    bench.early_valid_percent  = 0;
    t = 0;

    // Store-store and load-store on one address across a miss
    r = bench.root(1, 2, 40'h8000);
    r.expect_first = EXPECT_DEFER;
    bench.push(t, r);
    s1 = bench.store(8, 1, 40'h9000, 8'hFF, 64'hA1A1);
    s1.expect_first = EXPECT_DEFER;
    s1.expect_poison = 3'b010;
    l1 = bench.load(10, 8, 40'h9000, 8'hFF);
    l1.expect_first = EXPECT_EXECUTE;
    l1.check_on_execute = 0;
    data2 = 64'h0123_4567_89AB_CDEF;
    s2 = bench.store(8, 9, 40'h9000, 8'hFF, data2);
    s2.expect_first = EXPECT_DEFER;
    s2.expect_poison = 3'b000;
    l2 = bench.load(11, 8, 40'h9004, 8'h0F);
    l2.expect_first = EXPECT_EXECUTE;
    l2.check_on_execute = 0;
    bench.push(t, s1);
    bench.push(t, l1);
    bench.push(t, s2);
    bench.push(t, l2);
    wait_sent(t, 50);
    cycles(6);
    directed_check(t, age_of(l1.name), 40'h9000, 8'hFF, 1, 0);
    directed_check(t, age_of(l2.name), 40'h9000, 8'h0F, 0, 1, data2);
    directed_check(t, age_of(l2.name), 40'h9008, 8'hFF, 0, 0);

    // Partial byte cover hits, full cover forwards
    data3 = 64'hFEED_FACE_0000_1234;
    s3 = bench.store(8, 9, 40'h9100, 8'h0F, data3);
    s3.expect_first = EXPECT_DEFER;
    l3 = bench.load(12, 8, 40'h9100, 8'h03);
    l3.expect_first = EXPECT_EXECUTE;
    l3.check_on_execute = 0;
    bench.push(t, s3);
    bench.push(t, l3);
    wait_sent(t, 50);
    cycles(6);
    directed_check(t, age_of(l3.name), 40'h9100, 8'hF0, 1, 0);
    directed_check(t, age_of(l3.name), 40'h9100, 8'h03, 0, 1, data3);
    directed_check(t, age_of(l3.name), 40'h9101, 8'h0C, 0, 1, data3);

    // A deferred load does not see a younger store
    ld_def = bench.load(13, 1, 40'h9200, 8'hFF);
    ld_def.expect_first = EXPECT_DEFER;
    ld_def.expect_poison = 3'b001;
    s4 = bench.store(8, 9, 40'h9200, 8'hFF, 64'h4444);
    s4.expect_first = EXPECT_DEFER;
    bench.push(t, ld_def);
    bench.push(t, s4);
    wait_sent(t, 50);
    cycles(6);
    directed_check(t, age_of(ld_def.name), 40'h9200, 8'hFF, 0, 0);

    // A store with its base in flight hits every younger load
    s5 = bench.store(1, 9, 40'h9300, 8'hFF, 64'h5555);
    s5.expect_first = EXPECT_DEFER;
    s5.expect_poison = 3'b001;
    l5 = bench.load(14, 8, 40'hA000, 8'hFF);
    l5.expect_first = EXPECT_EXECUTE;
    l5.check_on_execute = 0;
    bench.push(t, s5);
    bench.push(t, l5);
    wait_sent(t, 50);
    cycles(6);
    directed_check(t, age_of(l5.name), 40'hA000, 8'hFF, 1, 0);
    directed_check(t, age_of(l2.name), 40'hA000, 8'hFF, 0, 0);

    // The load of x in x += y, with y missing, must not hit its own younger store
    begin
      instr_t ry, lx, sum, sx;
      int     u;
      u  = 1;
      ry = bench.root(5, 9, 40'hB000);
      lx = bench.load(6, 10, 40'hB100, 8'hFF);
      lx.expect_first = EXPECT_EXECUTE;
      lx.check_on_execute = 0;
      sum = bench.alu(6, 6, 5);
      sum.expect_first = EXPECT_DEFER;
      sx = bench.store(10, 6, 40'hB100, 8'hFF, 64'h7777);
      sx.expect_first = EXPECT_DEFER;
      sx.expect_poison = 3'b010;
      bench.push(u, ry);
      bench.push(u, lx);
      bench.push(u, sum);
      bench.push(u, sx);
      wait_sent(u, 50);
      directed_check(u, age_of(lx.name), 40'hB100, 8'hFF, 0, 0, 0, 0);
      cycles(8);
      directed_check(u, age_of(lx.name), 40'hB100, 8'hFF, 0, 0);
      bench.schedule_fill(u, root_miss(u, ry.name), 2);
      wait_thread_quiet(u, 400);
    end

    // A load that hits a deferred store retries until the store retires
    begin
      instr_t rr, st, ld;
      int     u;
      int     n;
      u  = 2;
      rr = bench.root(20, 2, 40'hC000);
      st = bench.store(8, 20, 40'hC100, 8'hFF, 64'hC1C1);
      st.expect_first = EXPECT_DEFER;
      ld = bench.load(21, 8, 40'hC100, 8'hFF);
      ld.expect_first = EXPECT_EXECUTE;
      ld.check_on_execute = 0;
      bench.push(u, rr);
      bench.push(u, st);
      bench.push(u, ld);
      wait_sent(u, 50);
      cycles(6);
      directed_check(u, age_of(ld.name), 40'hC100, 8'hFF, 1, 0);
      bench.retire_block[st.name] = 1;
      bench.schedule_fill(u, root_miss(u, rr.name), 2);
      n = 0;
      while (bench.model.walk[u] != pos_add(age_of(st.name), 1) && n < 200) begin
        cycles(1);
        n++;
      end
      cycles(4);
      // The CAM entry stays while the store is replayed but not retired
      directed_check(u, age_of(ld.name), 40'hC100, 8'hFF, 1, 0);
      directed_check(u, age_of(ld.name), 40'hC100, 8'hFF, 1, 0);
      bench.retire_block.delete(st.name);
      wait_thread_quiet(u, 200);
      directed_check(u, age_of(ld.name), 40'hC100, 8'hFF, 0, 0);
    end

    // Release the first thread, then pairs of stores until the write queue fills
    bench.schedule_fill(t, root_miss(t, r.name), 2);
    wait_thread_quiet(t, 600);
    begin
      instr_t    rq;
      instr_t    lq;
      int        u;
      bit        low_seen;
      bit [63:0] last_data;
      bit [63:0] first_data;
      u = 3;
      rq = bench.root(30, 2, 40'hD000);
      bench.push(u, rq);
      wait_sent(u, 50);
      bench.send_enabled[u] = 0;
      bench.pair_percent    = 100;
      for (int k = 0; k < 20; k++) begin
        instr_t sq;
        sq = bench.store(8, 9, 40'hD100 + 40'(8 * k), 8'hFF, bench.rand64());
        sq.expect_first = EXPECT_DEFER;
        if (k == 0)  first_data = sq.data;
        if (k == 19) last_data  = sq.data;
        bench.push(u, sq);
      end
      lq = bench.load(31, 8, 40'hD100 + 40'(8 * 19), 8'hFF);
      lq.expect_first = EXPECT_EXECUTE;
      lq.check_on_execute = 0;
      bench.push(u, lq);
      bench.send_enabled[u] = 1;
      low_seen = 0;
      while (bench.stream[u].size() > 0 || bench.inflight_lanes(u) > 0) begin
        @(core_tick);
        if (drain_ready == 4'b0000)
          low_seen = 1;
      end
      if (!low_seen)
        bench.error("a run of store pairs never filled the write queue");
      // From the write queue, then from the SRAM
      directed_check(u, age_of(lq.name), 40'hD100 + 40'(8 * 19), 8'hFF, 0, 1, last_data, 0);
      directed_check(u, age_of(lq.name), 40'hD100 + 40'(8 * 19), 8'hF0, 0, 1, last_data, 0);
      cycles(40);
      directed_check(u, age_of(lq.name), 40'hD100 + 40'(8 * 19), 8'hFF, 0, 1, last_data);
      directed_check(u, age_of(lq.name), 40'hD100, 8'h01, 0, 1, first_data);
      bench.schedule_fill(u, root_miss(u, rq.name), 2);
      wait_thread_quiet(u, 400);
    end

    // Every CAM entry against every older one: the youngest matching store
    // forwards, first in allocation order, then with the order turned
    cam_sweep(0);
    cam_sweep(2);
    cam_lane1_fill(1);
    cam_lane0_fill(2);
    line_after_store(3);
    wrap_store_age(1);
    cam_one_address(2, 1);
    cam_one_address(3, 0);
    bench.fill_auto = 1;
    check_counters_exact();
  endtask

  // Stores to one address fill an empty store check from one lane, so each
  // store is younger than every store before it. A check just behind each
  // store must forward that store and none of the older ones.
  task automatic cam_one_address(int t, int lane);
    instr_t    sr;
    instr_t    placed [$];
    bit [39:0] addr;
    int        n;
    addr = 40'hF_C000 + 40'(t * 64);
    sr = bench.root(1, 2, 40'hEC00);
    bench.push(t, sr);
    wait_sent(t, 50);
    bench.pair_percent = 100;
    for (int k = 0; k < STORE_ENTRIES; k++) begin
      instr_t first, st;
      st = bench.store(8, 9, addr, 8'hFF, bench.rand64());
      st.expect_first = EXPECT_DEFER;
      if (lane == 1) begin
        first = bench.alu(10, 8);
        first.expect_first = EXPECT_EXECUTE;
        bench.push(t, first);
      end else
        st.single = 1;
      placed.push_back(st);
      bench.push(t, st);
    end
    wait_sent(t, 400);
    cycles(10);
    if (bench.stores_live[t] != STORE_ENTRIES)
      bench.error($sformatf("%0d lane %0d stores to one address deferred, expected %0d",
                            bench.stores_live[t], lane, STORE_ENTRIES));
    foreach (placed[k])
      bench.queue_check(t, pos_add(age_of(placed[k].name), 1), addr, 8'hFF, 1, -1, 0, 1,
                        placed[k].data);
    n = 0;
    while ((bench.check_queue.size() > 0 || bench.check_sent.size() > 0) && n < 400) begin
      cycles(1);
      n++;
    end
    cycles(4);
    bench.schedule_fill(t, root_miss(t, sr.name), 1);
    wait_thread_quiet(t, 600);
  endtask

  // Slices of at most half a bank move the thread's tail to a position, so
  // that no lane is held on the way
  task automatic advance_tail(int t, pos_t target);
    while (bench.model.tail[t] != target) begin
      instr_t r;
      int     length;
      length = pos_distance(bench.model.tail[t], target);
      if (length > BANK_ENTRIES / 2)
        length = BANK_ENTRIES / 2;
      r = bench.root(1, 2, 40'hC_0000);
      r.expect_first = EXPECT_DEFER;
      bench.push(t, r);
      for (int k = 1; k < length; k++)
        bench.push(t, bench.alu(10 + k % 20, 1));
      wait_sent(t, BANK_ENTRIES);
      bench.schedule_fill(t, root_miss(t, r.name), 1);
      wait_thread_quiet(t, 4 * BANK_ENTRIES);
    end
  endtask

  // A store deferred on lane 0 at a position with its wrap bit set, and a
  // load on lane 1 of the same pair. The load's age is the position after
  // the store, so its check must forward the store's data, and a check at
  // the store's own position must not see it.
  task automatic wrap_store_age(int t);
    instr_t    r, st, ld;
    pos_t      store_pos;
    bit [39:0] addr;
    bit [63:0] data;
    store_pos = pos_t'(BANK_ENTRIES + 5);
    addr      = 40'hC_2000;
    data      = bench.rand64();
    advance_tail(t, pos_add(store_pos, -1));

    bench.pair_percent = 100;
    r = bench.root(1, 2, 40'hC_1000);
    r.expect_first = EXPECT_DEFER;
    r.single       = 1;
    st = bench.store(8, 9, addr, 8'hFF, data);
    st.expect_first = EXPECT_DEFER;
    ld = bench.load(11, 8, addr, 8'hFF);
    ld.expect_first     = EXPECT_EXECUTE;
    ld.check_on_execute = 0;
    bench.push(t, r);
    bench.push(t, st);
    bench.push(t, ld);
    wait_sent(t, 50);
    cycles(6);
    if (age_of(st.name) != store_pos || age_of(ld.name) != pos_add(store_pos, 1) ||
        bench.send_cycles[ld.name][0] != bench.send_cycles[st.name][0])
      bench.error($sformatf("wrapped store case: store at %0d and load of age %0d, expected one pair at %0d and %0d",
                            age_of(st.name), age_of(ld.name), store_pos, pos_add(store_pos, 1)));
    directed_check(t, age_of(ld.name), addr, 8'hFF, 0, 1, data);
    directed_check(t, store_pos, addr, 8'hFF, 0, 0);
    bench.schedule_fill(t, root_miss(t, r.name), 1);
    wait_thread_quiet(t, 400);
  endtask

  // ld r1 (miss 0), st [r8],r1 with its data unknown, ld r4,[r8] (miss 1).
  // The LSU fetches the line of miss 1 at its verdict, and the check of
  // miss 1 hits the store until it retires. The fill must then carry r1.
  task automatic line_after_store(int t);
    instr_t    old_store, first, st, second;
    bit [39:0] line;
    longint    checks;
    longint    retries;
    bit [63:0] stored;
    line = 40'h80_0007_3008;

    // The old value of the line
    old_store = bench.store(8, 9, line, 8'hFF, 64'h0DD0_0DD0_0DD0_0DD0);
    old_store.expect_first = EXPECT_DEFER;
    bench.push(t, old_store);
    wait_thread_quiet(t, 200);

    first = bench.root(1, 2, 40'h80_0007_3100);
    bench.claim_miss(t, first, 0);
    st = bench.store(8, 1, line, 8'hFF, 0);
    st.expect_first  = EXPECT_DEFER;
    st.expect_poison = 3'b010;
    second = bench.root(4, 8, line);
    bench.claim_miss(t, second, 1);
    bench.push(t, first);
    bench.push(t, st);
    bench.push(t, second);
    wait_sent(t, 50);

    checks  = bench.memory_checks;
    retries = bench.fill_check_retries;
    bench.schedule_fill(t, 1, 1);
    cycles(30);
    bench.schedule_fill(t, 0, 1);
    wait_thread_quiet(t, 600);
    $display("INFO cycle %0d: the fill of miss 1 waited for %0d retried checks",
             bench.cycle, bench.fill_check_retries - retries);
    if (bench.fill_check_retries == retries)
      bench.error("the check of miss 1 never hit the store ahead of it");
    if (bench.memory_checks == checks)
      bench.error("the root of miss 1 was not compared with the stored value");

    // The value that miss 1 was compared with is r1's, not the old one
    if (bench.model.memory_read(line, stored) != 8'hFF || stored != bench.replay_value[t][1])
      bench.error($sformatf("the store left %h in the line, r1 replayed as %h", stored,
                            bench.replay_value[t][1]));
  endtask

  task automatic cam_sweep(int t);
    instr_t    sr;
    instr_t    sweep [$];
    bit [39:0] addr;
    addr = 40'hE000 + 40'(t * 64);
    sr = bench.root(1, 2, 40'hE800);
    bench.push(t, sr);
    wait_sent(t, 50);
    bench.pair_percent = 100;
    for (int k = 0; k < STORE_ENTRIES; k++) begin
      instr_t st;
      st = bench.store(8, 9, addr, 8'hFF, {32'(t), 32'(k)} ^ bench.rand64());
      st.expect_first = EXPECT_DEFER;
      sweep.push_back(st);
      bench.push(t, st);
    end
    wait_sent(t, 200);
    cycles(8);
    for (int k = 0; k < STORE_ENTRIES; k++)
      bench.queue_check(t, pos_add(age_of(sweep[k].name), 1), addr, 8'hFF, 1, -1, 0, 1,
                        sweep[k].data);
    cycles(50);

    // Retire the first half, so that the next stores take their entries
    bench.retire_block[sweep[STORE_ENTRIES / 2].name] = 1;
    bench.schedule_fill(t, root_miss(t, sr.name), 1);
    while (bench.model.head[t] != age_of(sweep[STORE_ENTRIES / 2].name))
      cycles(1);
    cycles(4);
    for (int k = STORE_ENTRIES; k < STORE_ENTRIES * 3 / 2; k++) begin
      instr_t st;
      st = bench.store(8, 9, addr, 8'hFF, {32'(t), 32'(k)} ^ bench.rand64());
      st.expect_first = EXPECT_DEFER;
      sweep.push_back(st);
      bench.push(t, st);
    end
    wait_sent(t, 200);
    cycles(8);
    for (int k = STORE_ENTRIES / 2; k < STORE_ENTRIES * 3 / 2; k++)
      bench.queue_check(t, pos_add(age_of(sweep[k].name), 1), addr, 8'hFF, 1, -1, 0, 1,
                        sweep[k].data);
    cycles(50);
    bench.retire_block.delete(sweep[STORE_ENTRIES / 2].name);
    wait_thread_quiet(t, 400);

    // Lane 1 stores into entries whose last store had a known address. A
    // check in the verdict cycle of a younger load sees the address unknown.
    sr = bench.root(1, 2, 40'hE900);
    bench.push(t, sr);
    wait_sent(t, 50);
    for (int k = 0; k < STORE_ENTRIES / 2; k++) begin
      instr_t first, st, ld, second;
      first  = bench.alu(10, 8);
      st   = bench.store(8, 9, addr, 8'hFF, bench.rand64());
      st.expect_first = EXPECT_DEFER;
      ld   = bench.load(11, 8, addr, 8'hFF);
      ld.check_on_execute = 0;
      ld.check_now        = 1;
      second = bench.alu(12, 8);
      bench.push(t, first);
      bench.push(t, st);
      bench.push(t, ld);
      bench.push(t, second);
    end
    wait_sent(t, 200);
    cycles(10);
    bench.schedule_fill(t, root_miss(t, sr.name), 1);
    wait_thread_quiet(t, 400);
  endtask

  // Lane 1 takes the highest free entry, so lane 1 stores into an empty CAM
  // use every entry from the top down. The load behind each store is checked
  // in the store's D+3, while its address is still unknown.
  task automatic cam_lane1_fill(int t);
    instr_t    sr;
    instr_t    placed [$];
    pos_t      youngest;
    bit [39:0] other_addr;
    other_addr = 40'hF_8000;
    sr = bench.root(1, 2, 40'hEA00);
    bench.push(t, sr);
    wait_sent(t, 50);

    // Stores on lane 1, each with a younger load
    bench.pair_percent = 100;
    for (int k = 0; k < STORE_ENTRIES; k++) begin
      instr_t first, st, ld, second;
      first = bench.alu(10, 8);
      first.expect_first = EXPECT_EXECUTE;
      st = bench.store(8, 9, 40'hF_0000 + 40'(8 * k), 8'hFF, bench.rand64());
      st.expect_first = EXPECT_DEFER;
      ld = bench.load(11, 8, other_addr, 8'hFF);
      ld.check_on_execute = 0;
      ld.check_now        = 1;
      second = bench.alu(12, 8);
      placed.push_back(st);
      bench.push(t, first);
      bench.push(t, st);
      bench.push(t, ld);
      bench.push(t, second);
    end
    wait_sent(t, 400);
    cycles(10);
    if (bench.stores_live[t] != STORE_ENTRIES)
      bench.error($sformatf("%0d lane 1 stores deferred, expected %0d", bench.stores_live[t],
                            STORE_ENTRIES));

    // Every store forwards to a load behind all of them
    youngest = pos_add(age_of(placed[STORE_ENTRIES - 1].name), 1);
    for (int k = 0; k < STORE_ENTRIES; k++)
      bench.queue_check(t, youngest, placed[k].addr, 8'hFF, 1, -1, 0, 1, placed[k].data);
    bench.queue_check(t, youngest, other_addr, 8'hFF, 1, -1, 0, 0);
    cycles(50);
    own_entry_checks(t, placed);

    bench.schedule_fill(t, root_miss(t, sr.name), 1);
    wait_thread_quiet(t, 600);
  endtask

  // Lane 0 takes the lowest free entry, so single stores into an empty CAM
  // use every entry from the bottom up, each with its own address
  task automatic cam_lane0_fill(int t);
    instr_t sr;
    instr_t placed [$];
    sr = bench.root(1, 2, 40'hEB00);
    bench.push(t, sr);
    wait_sent(t, 50);
    for (int k = 0; k < STORE_ENTRIES; k++) begin
      instr_t st;
      st = bench.store(8, 9, 40'hF_4000 + 40'(8 * k), 8'hFF, bench.rand64());
      st.expect_first = EXPECT_DEFER;
      st.single       = 1;
      placed.push_back(st);
      bench.push(t, st);
    end
    wait_sent(t, 200);
    cycles(10);
    if (bench.stores_live[t] != STORE_ENTRIES)
      bench.error($sformatf("%0d lane 0 stores deferred, expected %0d", bench.stores_live[t],
                            STORE_ENTRIES));
    own_entry_checks(t, placed);
    bench.schedule_fill(t, root_miss(t, sr.name), 1);
    wait_thread_quiet(t, 600);
  endtask

  // A load at a store's own position must not see it, and one just behind it
  // takes its data. An entry that kept another store's thread, position or
  // address fails one of the two.
  task automatic own_entry_checks(int t, instr_t placed [$]);
    int n;
    foreach (placed[k]) begin
      pos_t pos;
      pos = age_of(placed[k].name);
      bench.queue_check(t, pos, placed[k].addr, 8'hFF, 1, -1, 0, 0);
      bench.queue_check(t, pos_add(pos, 1), placed[k].addr, 8'hFF, 1, -1, 0, 1, placed[k].data);
    end
    n = 0;
    while ((bench.check_queue.size() > 0 || bench.check_sent.size() > 0) && n < 400) begin
      cycles(1);
      n++;
    end
    cycles(4);
  endtask

  // With the store check shared by two threads, and a lane of the other
  // thread decided last, each store of the thread forwards to a check of
  // its own thread just behind it and is not seen by the other thread
  task automatic shared_cam_checks(int t, int other);
    instr_t x;
    instr_t held [int];
    int     n;
    x = bench.alu(30, 8);
    x.expect_first = EXPECT_EXECUTE;
    x.single       = 1;
    bench.push(other, x);
    wait_sent(other, 50);
    cycles(4);
    held = bench.deferred_at[t];
    foreach (held[pos])
      if (held[pos].tag.store) begin
        bench.queue_check(t, pos_add(pos_t'(pos), 1), held[pos].addr, 8'hFF, 1, -1, 0, 1,
                          held[pos].data);
        bench.queue_check(other, bench.last_age[other], held[pos].addr, 8'hFF, 1, -1, 0, 0);
      end
    n = 0;
    while ((bench.check_queue.size() > 0 || bench.check_sent.size() > 0) && n < 800) begin
      cycles(1);
      n++;
    end
    cycles(4);
  endtask

  task automatic test_full();
    power_on();
    bench.slice_figure         = 1;
    bench.store_figure         = 1;
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;
    bench.early_valid_percent  = 0;

    // A full store check, shared by two threads
    begin
      instr_t r0, r1;
      int     stores;
      r0 = bench.root(1, 2, 40'h1_0000);
      r1 = bench.root(1, 2, 40'h1_1000);
      bench.push(0, r0);
      bench.push(1, r1);
      wait_sent(0, 50);
      wait_sent(1, 50);
      bench.pair_percent = 50;
      for (int k = 0; k < STORE_ENTRIES + 4; k++) begin
        bench.push(0, bench.store(8, 9, 40'h1_0100 + 40'(8 * k), 8'hFF, bench.rand64()));
        bench.push(1, bench.store(8, 9, 40'h1_8100 + 40'(8 * k), 8'hFF, bench.rand64()));
      end
      cycles(300);
      bench.send_enabled[0] = 0;
      bench.send_enabled[1] = 0;
      cycles(6);
      stores = bench.stores_live[0] + bench.stores_live[1];
      $display("INFO store check full at %0d entries, size seen %0d to %0d", stores,
               bench.model.cam_lo, bench.model.cam_hi);
      if (bench.model.cam_lo != bench.model.cam_hi || stores != bench.model.cam_lo)
        bench.error($sformatf("store check did not fill: %0d stores deferred, size %0d to %0d",
                              stores, bench.model.cam_lo, bench.model.cam_hi));
      if (bench.held_lanes == 0)
        bench.error("no store was held with the store check full");
      // Thread 1 does not match thread 0's stores
      directed_check(1, bench.last_age[1], 40'h1_0100, 8'hFF, 0, 0, 0, 0);
      bench.stream[0].delete();
      bench.stream[1].delete();
      bench.send_enabled[0] = 1;
      bench.send_enabled[1] = 1;
      shared_cam_checks(0, 1);
      shared_cam_checks(1, 0);
      bench.schedule_fill(0, root_miss(0, r0.name), 2);
      bench.schedule_fill(1, root_miss(1, r1.name), 4);
      wait_thread_quiet(0, 800);
      wait_thread_quiet(1, 800);
    end

    // A full bank with a walk in progress, roots in the last eight positions,
    // and a fill that returns before its held root
    bench.keep_replay_id = 0;
    begin
      instr_t a, j;
      instr_t late_roots [$];
      int     u;
      int     live;
      u = 2;
      bench.pair_percent = 100;
      a = bench.root(1, 2, 40'h2_0000);
      bench.push(u, a);
      for (int k = 0; k < BANK_ENTRIES + 6; k++)
        bench.push(u, bench.alu(2 + (k % 40), 1));
      // Two lanes a cycle fill the bank, and its last lanes are held
      cycles(BANK_ENTRIES + 144);
      bench.send_enabled[u] = 0;
      cycles(6);
      live = bench.deferred_live[u];
      if (live != BANK_ENTRIES - ROOT_RESERVE)
        bench.error($sformatf("bank held at %0d live entries, expected %0d", live,
                              BANK_ENTRIES - ROOT_RESERVE));
      bench.stream[u].delete();
      bench.send_enabled[u] = 1;
      for (int k = 0; k < 7; k++) begin
        instr_t b;
        b = bench.root(50 + k, 2, 40'h2_1000 + 40'(64 * k));
        b.expect_first = EXPECT_DEFER;
        late_roots.push_back(b);
        bench.push(u, b);
      end
      wait_sent(u, 100);
      // A fill frees a miss ID for the last position
      bench.schedule_fill(u, root_miss(u, late_roots[6].name), 1);
      cycles(12);
      begin
        instr_t last;
        last = bench.root(60, 2, 40'h2_2000);
        last.expect_first = EXPECT_DEFER;
        late_roots.push_back(last);
        bench.push(u, last);
        wait_sent(u, 50);
      end
      if (bench.deferred_live[u] != BANK_ENTRIES)
        bench.error($sformatf("bank at %0d entries, expected it full", bench.deferred_live[u]));
      bench.schedule_fill(u, root_miss(u, late_roots[7].name), 1);
      cycles(12);
      // A full bank holds the root, and its fill comes back first
      bench.schedule_fill(u, root_miss(u, a.name), 0);
      cycles(1);
      j = bench.root(61, 2, 40'h2_3000);
      j.expect_first = EXPECT_HOLD;
      j.fill_early   = 1;
      j.fill_delay   = 3;
      bench.push(u, j);
      wait_sent(u, 300);
      for (int k = 0; k < 6; k++)
        bench.schedule_fill(u, root_miss(u, late_roots[k].name), 40 + 3 * k);
      wait_thread_quiet(u, 2000);
    end

    // Interleaved slices of two misses are walked two entries a cycle
    begin
      instr_t m1, m2;
      int     u;
      real    rate;
      u = 1;
      bench.fill_auto = 0;
      m1 = bench.root(1, 2, 40'h4_0000);
      m2 = bench.root(2, 3, 40'h4_1000);
      bench.push(u, m1);
      bench.push(u, m2);
      for (int k = 0; k < 80; k++)
        bench.push(u, bench.alu(10 + (k % 30), k % 2 == 0 ? 1 : 2));
      wait_sent(u, 200);
      cycles(12);
      bench.schedule_fill(u, root_miss(u, m2.name), 0);
      bench.schedule_fill(u, root_miss(u, m1.name), 1);
      bench.reinsert_entries = 0;
      bench.reinsert_cycles  = 0;
      bench.measure = 1;
      wait_thread_quiet(u, 400);
      bench.measure = 0;
      rate = bench.reinsert_cycles > 0 ? real'(bench.reinsert_entries) / real'(bench.reinsert_cycles) : 0.0;
      $display("INFO interleaved slices reinserted at %0.3f entries a cycle", rate);
      if (rate < 1.9)
        bench.error($sformatf("interleaved slices reinserted at %0.3f entries a cycle", rate));
      bench.reinsert_entries = 0;
      bench.reinsert_cycles  = 0;
    end

    root_wrap();
    full_banks();
    fill_beside_verdicts(3, 0, BANK_ENTRIES * 5 / 8 - 1);
    fill_beside_allocation(2, BANK_ENTRIES - 17);
    bench.fill_auto = 1;
    check_counters_exact();
  endtask

  // The first position from the thread's tail on that has the given index
  function automatic pos_t at_index(int t, int index);
    return pos_add(bench.model.tail[t],
                   (index - int'(index_t'(bench.model.tail[t]))) & (BANK_ENTRIES - 1));
  endfunction

  // A root is filled while an older root of its thread waits, and while
  // another thread drains pairs that execute at a tail with the root's
  // index, so that the age of every verdict in those cycles names that
  // index. The verdicts allocate nothing and must leave the filled root's
  // flags alone until the walk reaches it, once the older root is filled.
  task automatic fill_beside_verdicts(int t, int other, int index);
    instr_t roots [2];
    instr_t last;
    int     misses [2];
    int     n;
    bit     ready;
    wait_quiet(400);
    advance_tail(t, at_index(t, index - 1));
    advance_tail(other, at_index(other, index));
    bench.pair_percent = 100;
    for (int k = 0; k < 2; k++) begin
      roots[k] = bench.root(1 + 2 * k, 2, 40'hC_4000 + 40'(8 * k));
      roots[k].expect_first = EXPECT_DEFER;
      roots[k].fill_parked  = 1;
      bench.push(t, roots[k]);
    end
    bench.push(t, bench.alu(4, 3));
    wait_sent(t, 50);
    foreach (roots[k])
      misses[k] = root_miss(t, roots[k].name);
    n     = 0;
    ready = 0;
    while (!ready && n < 100) begin
      cycles(1);
      n++;
      ready = bench.fill_waiting[t][misses[0]] && bench.fill_waiting[t][misses[1]];
    end

    // Forty lanes that execute, the younger root's fill once their
    // verdicts flow, and the older root's fill after them
    for (int k = 0; k < 40; k++) begin
      last = bench.alu(40 + k % 10, 30);
      last.expect_first = EXPECT_EXECUTE;
      bench.push(other, last);
    end
    cycles(6);
    if (bench.stream[other].size() < 16)
      bench.error($sformatf("fill beside verdicts: %0d lanes of thread %0d left to drain at the fill",
                            bench.stream[other].size(), other));
    if (!bench.release_fill(t, misses[1]))
      bench.error($sformatf("fill beside verdicts: the fill of thread %0d miss %0d was not ready",
                            t, misses[1]));
    wait_sent(other, 100);
    cycles(8);
    void'(bench.release_fill(t, misses[0]));
    wait_quiet(400);
    if (int'(index_t'(age_of(roots[1].name))) != index || int'(index_t'(age_of(last.name))) != index)
      bench.error($sformatf("fill beside verdicts: root at %0d and verdict age %0d, expected index %0d",
                            age_of(roots[1].name), age_of(last.name), index));
  endtask

  // A root's fill is written in the cycle in which the same thread allocates
  // the index one map group below the root on lane 1, one lap later. Three
  // roots side by side, the given index last, are filled in consecutive
  // cycles with the pair's drain in the middle, so that one fill is written
  // with the allocation for any fill latency of one to three cycles. The
  // allocation must leave every root's flags alone.
  task automatic fill_beside_allocation(int t, int index);
    instr_t roots [3];
    instr_t pair [2];
    int     misses [3];
    pos_t   first;
    int     n;
    bit     ready;
    wait_quiet(400);
    first = at_index(t, index - 2);
    advance_tail(t, first);
    bench.pair_percent = 100;
    for (int k = 0; k < 3; k++) begin
      roots[k] = bench.root(k == 0 ? 1 : 2 + k, 2, 40'hC_5000 + 40'(8 * k));
      roots[k].expect_first = EXPECT_DEFER;
      roots[k].fill_parked  = 1;
      bench.push(t, roots[k]);
    end
    for (int k = 0; k < BANK_ENTRIES - 34; k++)
      bench.push(t, bench.alu(10 + k % 20, 1));
    wait_sent(t, BANK_ENTRIES);
    cycles(8);
    foreach (roots[k])
      misses[k] = root_miss(t, roots[k].name);
    n     = 0;
    ready = 0;
    while (!ready && n < 100) begin
      cycles(1);
      n++;
      ready = bench.fill_waiting[t][misses[0]] && bench.fill_waiting[t][misses[1]] &&
              bench.fill_waiting[t][misses[2]];
    end
    if (bench.model.tail[t] != pos_add(first, BANK_ENTRIES - 31))
      bench.error($sformatf("fill beside allocation: tail at %0d, expected %0d", bench.model.tail[t],
                            pos_add(first, BANK_ENTRIES - 31)));

    // Fills one cycle before the pair, with it and one cycle after it
    for (int k = 0; k < 2; k++) begin
      pair[k] = bench.alu(40 + k, 1);
      pair[k].expect_first = EXPECT_DEFER;
    end
    void'(bench.release_fill(t, misses[0]));
    cycles(1);
    bench.push(t, pair[0]);
    bench.push(t, pair[1]);
    void'(bench.release_fill(t, misses[1]));
    cycles(1);
    void'(bench.release_fill(t, misses[2]));
    wait_thread_quiet(t, 4 * BANK_ENTRIES);
    if (age_of(pair[1].name) != pos_add(first, BANK_ENTRIES - 30) ||
        bench.send_cycles[pair[1].name][0] != bench.send_cycles[pair[0].name][0] ||
        bench.miss_freed[t][misses[1]] != bench.send_cycles[pair[0].name][0])
      bench.error($sformatf("fill beside allocation: lane 1 at %0d, pair sent in cycles %0d and %0d, middle fill in %0d",
                            age_of(pair[1].name), bench.send_cycles[pair[0].name][0],
                            bench.send_cycles[pair[1].name][0], bench.miss_freed[t][misses[1]]));
  endtask

  // Every position of every bank takes a root from lane 0 and from lane 1.
  // Pairs of roots go out with lane 0 on even positions, then on odd ones,
  // and a single root moves the thread onto the wanted parity. Each fill is
  // sent only once the walk waits at its root, so that a root that looks
  // filled too early, or not a root at all, is presented before its fill.
  task automatic root_wrap();
    bit     seen [THREADS][BANK_ENTRIES][2];
    int     roots [THREADS][$];
    int     phase [THREADS];
    int     covered [THREADS];
    int     dest;
    int     n;
    bit     busy;
    wait_quiet(400);
    bench.pair_percent = 100;
    dest = 0;
    for (int t = 0; t < THREADS; t++) begin
      phase[t]   = 0;
      covered[t] = 0;
      for (int p = 0; p < BANK_ENTRIES; p++) begin
        seen[t][p][0] = 0;
        seen[t][p][1] = 0;
      end
    end

    n    = 0;
    busy = 1;
    while (busy && n < 16000) begin
      busy = 0;
      for (int t = 0; t < THREADS; t++) begin
        pos_t     age;
        instr_t   held;

        // Fill the root that the walk waits at
        if (roots[t].size() > 0 && bench.verdict_of(roots[t][0], age) == EXPECT_DEFER &&
            bench.model.walk[t] == age && bench.model.slot[t][index_t'(age)].captured &&
            bench.deferred_at[t].exists(int'(age))) begin
          held = bench.deferred_at[t][int'(age)];
          if (bench.release_fill(t, held.tag.miss)) begin
            void'(roots[t].pop_front());
            if (!seen[t][index_t'(age)][held.defer_lane]) begin
              seen[t][index_t'(age)][held.defer_lane] = 1;
              covered[t]++;
            end
          end
        end

        // Next pair once the last verdicts are in, with at most four roots
        // waiting for fills
        if (phase[t] < 2) begin
          pos_t     tail;
          bit       done;
          busy = 1;
          done = 1;
          for (int p = 0; p < BANK_ENTRIES; p++)
            if (!seen[t][p][p % 2 == 0 ? phase[t] : 1 - phase[t]])
              done = 0;
          if (done)
            phase[t]++;
          else if (bench.stream[t].size() == 0 && bench.inflight_lanes(t) == 0 &&
                   bench.held_back[t].size() == 0 && roots[t].size() <= 2) begin
            tail = bench.tail_seen[t];
            for (int k = 0; k < (tail[0] == phase[t][0] ? 2 : 1); k++) begin
              instr_t r;
              r = bench.root(1 + dest % 40, 50, 40'h5_0000 + 40'(8 * dest));
              r.fill_parked = 1;
              if (tail[0] != phase[t][0])
                r.single = 1;
              dest++;
              roots[t].push_back(r.name);
              bench.push(t, r);
            end
          end
        end else if (roots[t].size() > 0)
          busy = 1;
      end
      cycles(1);
      n++;
    end
    for (int t = 0; t < THREADS; t++) begin
      $display("INFO thread %0d: %0d of %0d position and lane pairs taken by a root", t,
               covered[t], 2 * BANK_ENTRIES);
      if (covered[t] != 2 * BANK_ENTRIES)
        bench.error($sformatf("thread %0d: roots took %0d of the %0d position and lane pairs",
                              t, covered[t], 2 * BANK_ENTRIES));
    end
    wait_quiet(1000);
  endtask

  // Every thread's bank is kept full for three banks' worth of entries,
  // roots and other entries on both lanes, while issue takes a replayed
  // pair in a quarter of the cycles, so that the walk sets the pace. Each
  // entry then waits, with its root and filled flags, while its own thread
  // and the others allocate nearly every other position of their banks.
  task automatic full_banks();
    int most [THREADS];
    int n;
    wait_quiet(400);
    bench.pair_percent         = 100;
    bench.replay_ready_percent = 25;
    for (int t = 0; t < THREADS; t++) begin
      most[t] = 0;
      for (int k = 0; k < 3 * BANK_ENTRIES; k++) begin
        instr_t ins;
        if (k == 0 || bench.chance(40)) begin
          ins = bench.root(1, 2, 40'h6_0000 + 40'(8 * k));
          ins.fill_early = 1;
          ins.fill_delay = bench.between(1, 6);
        end else
          ins = bench.alu(20 + k % 30, 1);
        bench.push(t, ins);
      end
    end

    n = 0;
    while (!bench.all_quiet() && n < 40 * BANK_ENTRIES) begin
      cycles(1);
      n++;
      for (int t = 0; t < THREADS; t++)
        if (bench.model.live_count(t) > most[t])
          most[t] = bench.model.live_count(t);
    end
    bench.replay_ready_percent = 100;
    for (int t = 0; t < THREADS; t++) begin
      $display("INFO banks kept full: thread %0d held up to %0d entries", t, most[t]);
      if (most[t] < BANK_ENTRIES - 2 * ROOT_RESERVE)
        bench.error($sformatf("banks kept full: thread %0d held at most %0d entries", t, most[t]));
    end
    wait_quiet(1000);
  endtask

  task automatic test_replay_miss();
    power_on();
    bench.fill_auto            = 0;
    bench.check_percent        = 30;
    bench.replay_check_percent = 50;
    bench.fill_min             = 10;
    bench.fill_max             = 30;

    // Pointer chase with each replayed load missing again
    begin
      instr_t r, l1, l2, l3, d;
      int     t;
      t  = 0;
      r  = bench.root(1, 2, 40'h5_0000);
      l1 = bench.load(2, 1, 40'h5_0100, 8'hFF);
      l1.replay_misses = 1;
      l1.expect_first = EXPECT_DEFER;
      l2 = bench.load(3, 2, 40'h5_0200, 8'hFF);
      l2.replay_misses = 2;
      l3 = bench.load(4, 3, 40'h5_0300, 8'hFF);
      l3.replay_misses = 1;
      bench.push(t, r);
      bench.push(t, l1);
      bench.push(t, l2);
      bench.push(t, l3);
      for (int k = 0; k < 20; k++)
        bench.push(t, bench.alu(10 + k, 4));
      wait_sent(t, 100);
      bench.schedule_fill(t, root_miss(t, r.name), 3);
      while (bench.replay_misses_sent == 0)
        cycles(1);
      cycles(3);
      // The missed load has not retired, so its destination stays poisoned
      d = bench.alu(40, 2);
      d.expect_first = EXPECT_DEFER;
      d.single = 1;
      bench.push(t, d);
      wait_thread_quiet(t, 1000);
      if (bench.replay_misses_sent != 4)
        bench.error($sformatf("%0d replay misses, the chase has 4", bench.replay_misses_sent));
    end

    // A replay miss that takes the miss ID of the root just presented, with
    // a filled root further on
    begin
      instr_t z, lz, a;
      int     t;
      t  = 1;
      z  = bench.root(1, 2, 40'h6_0000);
      lz = bench.load(4, 1, 40'h6_0100, 8'hFF);
      lz.replay_misses = 1;
      a  = bench.root(6, 2, 40'h6_0200);
      bench.push(t, z);
      bench.push(t, bench.alu(2, 1));
      bench.push(t, bench.alu(3, 1));
      bench.push(t, lz);
      bench.push(t, bench.alu(5, 4));
      bench.push(t, a);
      for (int k = 0; k < 16; k++)
        bench.push(t, bench.alu(10 + k, k % 2 == 0 ? 4 : 6));
      wait_sent(t, 100);
      bench.schedule_fill(t, root_miss(t, a.name), 1);
      cycles(20);
      bench.prefer_miss_id[t] = root_miss(t, z.name);
      bench.schedule_fill(t, root_miss(t, z.name), 1);
      wait_thread_quiet(t, 1000);
    end

    // Every miss ID but one held by a root whose check forwards from an
    // older store. The replayed load behind a retire must still find an ID,
    // or the store, the roots' fills and the load wait for each other.
    begin
      instr_t r, l, st;
      instr_t roots [$];
      int     t;
      int     busy;
      longint misses;
      t  = 2;
      r  = bench.root(1, 2, 40'h6_8000);
      l  = bench.load(4, 1, 40'h6_8100, 8'hFF);
      l.replay_misses = 1;
      bench.push(t, r);
      bench.push(t, l);
      wait_sent(t, 50);
      bench.retire_block[r.name] = 1;
      bench.schedule_fill(t, root_miss(t, r.name), 1);
      cycles(30);
      if (bench.replayed[t].size() != 2)
        bench.error($sformatf("thread %0d has %0d replayed entries, expected the root and its load",
                              t, bench.replayed[t].size()));

      st = bench.store(8, 9, 40'h80_0006_9000, 8'hFF, 64'hC0DE_0011);
      st.expect_first = EXPECT_DEFER;
      bench.push(t, st);
      for (int k = 0; k < MISS_IDS - 1; k++) begin
        instr_t q;
        q = bench.root(10 + k, 2, 40'h6_9000);
        q.expect_first = EXPECT_DEFER;
        roots.push_back(q);
        bench.push(t, q);
      end
      wait_sent(t, 100);
      foreach (roots[k])
        bench.schedule_fill(t, root_miss(t, roots[k].name), 1);
      cycles(12);
      directed_check(t, age_of(roots[0].name), roots[0].addr, 8'hFF, 0, 1, 64'hC0DE_0011);
      busy = 0;
      for (int m = 0; m < MISS_IDS; m++)
        busy += bench.miss_busy[t][m];
      if (busy != MISS_IDS - 1)
        bench.error($sformatf("%0d miss IDs of thread %0d held by roots, expected %0d", busy, t,
                              MISS_IDS - 1));

      misses = bench.replay_misses_sent;
      bench.retire_block.delete(r.name);
      wait_thread_quiet(t, 1500);
      if (bench.replay_misses_sent != misses + 1)
        bench.error("the replayed load did not report its miss");
    end

    // Replay misses with issue stalling the replay lanes, on every thread
    bench.fill_auto            = 1;
    bench.replay_ready_percent = 60;
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < THREADS; t++) begin
        instr_t r, l;
        r = bench.root(1, 2, 40'h7_0000);
        bench.push(t, r);
        for (int k = 0; k < 6; k++) begin
          l = bench.load(2 + k, 1 + k, 40'h7_0100 + 40'(8 * k), 8'hFF);
          l.replay_misses = bench.chance(50);
          bench.push(t, l);
          bench.push(t, bench.alu(20 + k, 2 + k));
        end
      end
      wait_quiet(2000);
    end
    bench.replay_ready_percent = 100;

    reserved_id(0);
    discarded_miss(3);
    wrap_replay_miss(2);
    check_counters_exact();
  endtask

  // A replayed load at a position with its wrap bit set misses again. The
  // walk must restart at that full position after the new fill.
  task automatic wrap_replay_miss(int t);
    instr_t r, l;
    pos_t   load_pos;
    longint misses;
    load_pos = pos_t'(BANK_ENTRIES + 5);
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;
    advance_tail(t, pos_add(load_pos, -1));

    r = bench.root(1, 2, 40'hC_3000);
    l = bench.load(2, 1, 40'hC_3100, 8'hFF);
    l.replay_misses = 1;
    l.expect_first  = EXPECT_DEFER;
    bench.push(t, r);
    bench.push(t, l);
    for (int k = 0; k < 8; k++)
      bench.push(t, bench.alu(10 + k, 2));
    wait_sent(t, 100);
    if (age_of(l.name) != load_pos)
      bench.error($sformatf("wrapped replay miss case: load at %0d, expected %0d", age_of(l.name),
                            load_pos));
    misses = bench.replay_misses_sent;
    bench.schedule_fill(t, root_miss(t, r.name), 1);
    wait_thread_quiet(t, 800);
    if (bench.replay_misses_sent != misses + 1)
      bench.error("the replayed load at the wrapped position did not report its miss");
  endtask

  // Every miss ID of a thread waits on a root that cannot be presented when
  // a replayed load ahead of them misses again: roots behind a store whose
  // data is unknown, a filled root behind them, and new roots that reuse
  // freed IDs. The LSU gives out the lowest free ID, and the reserved one
  // stays for the replay miss. With +lsu_old_ids it keeps any one ID free.
  task automatic reserved_id(int t);
    instr_t    x, l, s, f, n1, n2;
    instr_t    withheld [$];
    bit [39:0] line;
    longint    misses;
    int        n;
    line = 40'h80_0007_0000;
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;
    bench.lowest_id            = 1;
    bench.old_ids              = old_ids_arg;
    cycles(20);

    x = bench.root(1, 2, 40'h80_0007_1000);
    l = bench.load(2, 1, 40'h6_E000, 8'hFF);
    l.replay_misses = 1;
    s = bench.store(8, 2, line, 8'hFF, 0);
    s.expect_first  = EXPECT_DEFER;
    s.expect_poison = 3'b010;
    bench.push(t, x);
    bench.push(t, l);
    bench.push(t, s);
    for (int k = 0; k < 5; k++) begin
      instr_t w;
      w = bench.root(10 + k, 8, line);
      withheld.push_back(w);
      bench.push(t, w);
    end
    f = bench.root(20, 8, 40'h80_0007_2000);
    bench.push(t, f);
    wait_sent(t, 100);
    if (root_miss(t, x.name) != 0 || root_miss(t, f.name) != 6)
      bench.error($sformatf("the LSU gave miss IDs %0d and %0d, the case expects 0 and 6",
                            root_miss(t, x.name), root_miss(t, f.name)));
    foreach (withheld[k])
      if (root_miss(t, withheld[k].name) != k + 1)
        bench.error($sformatf("withheld root %0d has miss ID %0d", k,
                              root_miss(t, withheld[k].name)));

    // The roots behind the store wait for it. The last root's fill is
    // written, and a new root follows at once.
    foreach (withheld[k])
      bench.schedule_fill(t, k + 1, 1);
    bench.schedule_fill(t, 6, 1);
    n = 0;
    while (bench.miss_busy[t][6] && n < 100) begin
      cycles(1);
      n++;
    end
    n1 = bench.root(21, 8, line);
    bench.push(t, n1);
    wait_sent(t, 50);
    bench.schedule_fill(t, root_miss(t, n1.name), 1);

    // The first root is replayed and held back from retiring, and its ID
    // goes to another new root once it is no longer recent
    bench.retire_block[x.name] = 1;
    bench.schedule_fill(t, 0, 1);
    n = 0;
    while ((bench.miss_busy[t][0] || !bench.root_shown[t][0]) && n < 200) begin
      cycles(1);
      n++;
    end
    cycles(16);
    n2 = bench.root(22, 8, line);
    bench.push(t, n2);
    wait_sent(t, 50);
    bench.schedule_fill(t, root_miss(t, n2.name), 1);
    $display("INFO cycle %0d: new roots took miss IDs %0d and %0d;%s", bench.cycle, root_miss(t, n1.name),
             root_miss(t, n2.name), bench.id_state(t));

    // The replayed load misses again
    misses = bench.replay_misses_sent;
    bench.retire_block.delete(x.name);
    wait_thread_quiet(t, 1500);
    if (bench.replay_misses_sent != misses + 1)
      bench.error("the replayed load did not report its miss");
    bench.lowest_id = 0;
    bench.old_ids   = 0;
  endtask

  // A replayed pair of loads that both miss. Issue reports the older one
  // and discards the younger, so the LSU drops the younger's miss, and its
  // ID later goes to a new root. With +lsu_orphan_fill the LSU returns the
  // younger's fill as well.
  task automatic discarded_miss(int t);
    instr_t    st, r, older, younger, reuse;
    bit [39:0] reuse_line;
    longint    dropped;
    longint    misses;
    longint    checks;
    reuse_line = 40'h80_0007_8000;
    bench.fill_auto            = 0;
    bench.check_percent        = 0;
    bench.replay_check_percent = 0;

    // A known value where the new root loads
    st = bench.store(8, 9, reuse_line, 8'hFF, 64'h5EED_0000_0000_0006);
    bench.push(t, st);
    wait_thread_quiet(t, 200);

    r = bench.root(1, 2, 40'h6_C000);
    bench.claim_miss(t, r, 2);
    older = bench.load(2, 1, 40'h6_C100, 8'hFF);
    older.replay_misses = 1;
    older.expect_first  = EXPECT_DEFER;
    younger = bench.load(3, 1, 40'h6_C200, 8'hFF);
    younger.replay_misses = 1;
    younger.expect_first  = EXPECT_DEFER;
    bench.push(t, r);
    bench.push(t, bench.alu(9, 1));
    bench.push(t, older);
    bench.push(t, younger);
    for (int k = 0; k < 6; k++)
      bench.push(t, bench.alu(10 + k, 3));
    wait_sent(t, 100);

    dropped = bench.dropped_misses;
    misses  = bench.replay_misses_sent;
    bench.orphan_fill         = orphan_fill_arg;
    bench.prefer_miss_id[t]   = 5;
    bench.prefer_orphan_id[t] = 6;
    bench.schedule_fill(t, 2, 1);
    wait_thread_quiet(t, 800);
    bench.orphan_fill = 0;
    $display("INFO cycle %0d: replayed pair of missing loads, %0d replay misses, %0d misses of discarded loads",
             bench.cycle, bench.replay_misses_sent - misses, bench.dropped_misses - dropped);
    if (bench.dropped_misses != dropped + 1)
      bench.error($sformatf("%0d misses of discarded loads, the case has one",
                            bench.dropped_misses - dropped));
    if (bench.replay_misses_sent != misses + 2)
      bench.error($sformatf("%0d replay misses, the case has two", bench.replay_misses_sent - misses));

    // The younger load's ID goes to a new root, which takes its own line
    reuse = bench.root(4, 8, reuse_line);
    bench.claim_miss(t, reuse, 6);
    bench.push(t, reuse);
    for (int k = 0; k < 3; k++)
      bench.push(t, bench.alu(20 + k, 4));
    wait_sent(t, 50);
    checks = bench.memory_checks;
    bench.schedule_fill(t, 6, 1);
    wait_thread_quiet(t, 400);
    if (bench.memory_checks == checks)
      bench.error("the root that reused miss 6 was not compared with the stored value");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_traffic(int slices);
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < slices; k++)
        random_slice(t, bench.between(8, 30), 1);
  endtask

  task automatic core_reset_pulse(int length);
    bench.config_settled = 0;
    core_reset_level = 0;
    cycles(length);
    core_reset_level = 1;
  endtask

  task automatic fab_reset_pulse(int length);
    fab_reset_level = 0;
    fab_cycles(length);
    fab_reset_level = 1;
  endtask

  // Drain, fill and check in the first cycle the unit takes them
  task automatic first_cycle_accesses();
    instr_t r;
    instr_t f;
    int     t;
    t = 0;
    r = bench.root(1, 2, 40'h8_0000);
    r.expect_first = EXPECT_DEFER;
    bench.push(t, r);
    bench.push(t, bench.alu(3, 1));
    f = bench.root(4, 2, 40'h8_1000);
    f.fill_early    = 1;
    f.fill_delay    = 0;
    f.expect_first  = EXPECT_DEFER;
    bench.push(1, f);
    bench.push(1, bench.alu(6, 4));
    bench.queue_check(2, '0, 40'h8_2000, 8'hFF, 0, -1, 0, 0);
    cycles(4);
    if (bench.checks_sent == 0)
      bench.error("no check taken in the first cycles after the reset");
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit        err;
    power_on();
    bench.fill_min = 10;
    bench.fill_max = 40;
    start_traffic(3);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < THREADS; t++)
        bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * k), 0, -1, 0, 0, 0, 3'd2, 64);
    cycles(300);

    // Mid-traffic core reset at the minimum length, registers read meanwhile
    core_reset_level = 0;
    bench.config_settled = 0;
    cycles(12);
    fork
      begin
        ahb_transfer(0, 12'h000, 0, 0, 0, data, err);
        if (data != ID_RESET)
          bench.error($sformatf("ID read %h in a core reset", data));
        ahb_transfer(0, 12'h004, 0, 0, 0, data, err);
        ahb_transfer(0, 12'h040, 0, 1, 64, data, err);
        ahb_transfer(0, 12'h008, 0, 0, 0, data, err);
        if (data[0])
          bench.error("STATUS shows the core out of reset during its reset");
      end
      cycles(20);
    join
    core_reset_level = 1;
    first_cycle_accesses();
    wait_core_ready(200);
    wait_quiet(1500);
    check_counters_exact();

    // A reset with verdicts in flight and every input quiet
    start_traffic(2);
    while (bench.inflight.size() == 0)
      @(core_tick);
    bench.garbage_inputs = 0;
    core_reset_pulse(32);
    bench.garbage_inputs = 1;
    wait_core_ready(200);
    wait_quiet(1500);
    check_counters_exact();

    // A core reset in each cycle of a counter read
    begin
      int read_cycles;
      longint start;
      bench.check_percent = 0;
      start = bench.cycle;
      read_counter(0, KIND_DEFERRED, data, err);
      read_cycles = int'(bench.cycle - start);
      $display("INFO a counter read takes %0d core cycles", read_cycles);
      for (int offset = 0; offset < read_cycles + 4; offset++) begin
        longint unsigned count_before;
        bit [31:0]       value;
        bit              done;
        int              name;
        // A count that differs from the last snapshot
        random_slice(0, 4 + offset % 5, 0);
        wait_quiet(600);
        read_counter(0, KIND_DEFERRED, data, err);
        random_slice(0, 3, 0);
        wait_quiet(600);
        count_before = bench.model.count[0][KIND_DEFERRED];
        bench.ahb_push(0, 12'h040, 0, -1, 0, 0, 0, 3'd2, 200);
        name = bench.ahb_name - 1;
        while (!bench.ahb_data_phase)
          cycles(1);
        cycles(offset);
        fork
          core_reset_pulse(32);
          begin
            done = 0;
            while (!done) begin
              @(fab_tick);
              foreach (bench.ahb_done[k])
                if (bench.ahb_done[k].name == name) begin
                  done  = 1;
                  value = bench.ahb_done[k].data;
                  err   = bench.ahb_done[k].error;
                end
            end
          end
        join
        if (!err && 64'(value) != count_before)
          bench.error($sformatf("counter read across a core reset at offset %0d: OKAY with %0d, the count was %0d",
                                offset, value, count_before));
        wait_core_ready(200);
      end
    end

    // A core reset that lands in each cycle from the decision to the write
    // of a deferred lane leaves no poison and no verdict behind
    bench.fill_auto       = 0;
    bench.send_into_reset = 1;
    for (int land = 1; land <= 5; land++)
      reset_after_drain(land);
    bench.send_into_reset = 0;
    bench.fill_auto       = 1;

    disabled_thread_reset(2);
    check_counters_exact();

    freeze_core_reset();
    reset_before_read();
    ctrl_write_at_core_start();

    // Walk start with thread 0 drained first or second
    for (int other = 1; other < THREADS; other++)
      for (int zero_last = 0; zero_last < 2; zero_last++)
        walk_start_after_reset(other, zero_last);
  endtask

  // After a core reset the walk is on thread 0, and an idle walk moves to
  // the thread of a fill that is being written. One store of thread 0 and
  // one of another thread are drained in consecutive cycles, in either
  // order. Stores need no fill, and with CTRL.yield at 64 the walk keeps
  // thread 0 until its count is reached, so thread 0 must be the first
  // thread presented after the reset.
  task automatic walk_start_after_reset(int other, bit zero_last);
    instr_t stores [2];
    int     threads [2];
    int     first_thread;
    longint first_cycle;
    longint sent [2];
    int     n;
    wait_quiet(400);
    threads      = zero_last ? '{other, 0} : '{0, other};
    first_thread = -1;
    first_cycle  = -1;
    core_reset_pulse(32);
    fork
      begin
        for (int k = 0; k < 600 && first_thread < 0; k++) begin
          @(core_tick);
          if (replay_valid != 0) begin
            first_thread = replay_thread;
            first_cycle  = bench.cycle - 1;
          end
        end
      end
      begin
        wait_core_ready(200);
        n = 0;
        while (!(drain_ready[0] && drain_ready[other]) && n < 40) begin
          cycles(1);
          n++;
        end
        cycles(2);
        for (int k = 0; k < 2; k++) begin
          stores[k] = bench.store(8, 9, 40'h8_6000 + 40'(8 * k), 8'hFF, 64'(k + 1));
          stores[k].single       = 1;
          stores[k].expect_first = EXPECT_DEFER;
          bench.push(threads[k], stores[k]);
          cycles(1);
        end
        wait_quiet(400);
      end
    join

    // The two drains must be one cycle apart, in the order asked for
    for (int k = 0; k < 2; k++)
      sent[k] = bench.send_cycles.exists(stores[k].name) ? bench.send_cycles[stores[k].name][0] : -1;
    if (sent[0] < 0 || sent[1] != sent[0] + 1)
      bench.error($sformatf("walk start after a core reset: stores of threads %0d and %0d drained in cycles %0d and %0d",
                            threads[0], threads[1], sent[0], sent[1]));
    if (first_thread != 0)
      bench.error($sformatf("walk start after a core reset: thread %0d presented first in cycle %0d, thread %0d drained in cycle %0d and thread 0 in cycle %0d",
                            first_thread, first_cycle, other, sent[zero_last ? 0 : 1],
                            sent[zero_last ? 1 : 0]));
  endtask

  // A CTRL write that disables thread 3 is sent a little later after each
  // core reset, between two reads of STATUS. When the write takes no wait
  // state and the read behind it is the first to show the core out of
  // reset, the write's data phase is the first cycle of the copy that the
  // end of the reset starts. The write then counts as made during that copy,
  // which carries CTRL from before the write, so thread 3 is opened by that
  // copy and closed again by the write's own.
  task automatic ctrl_write_at_core_start();
    int met;
    met = 0;
    for (int lead = 0; lead < 20; lead++) begin
      int        name;
      int        waits;
      bit [31:0] status [2];
      bit        done [3];
      bit        opened;
      bit        failed;
      wait_quiet(400);
      bench.enables_known = 0;
      core_reset_pulse(32);
      cycles(lead);
      bench.ahb_push(0, 12'h008, 0, 0);
      bench.ahb_push(1, 12'h004, 32'h0000_4070, 0, 0, 0, 32'hFFFF_FFFF, 3'd2, 64);
      bench.ahb_push(0, 12'h008, 0, 0);
      name   = bench.ahb_name - 3;
      opened = 0;
      failed = 0;
      done   = '{0, 0, 0};
      for (int n = 0; n < 200 && !(done[2] && n >= 100); n++) begin
        @(core_tick);
        if (drain_ready[3])
          opened = 1;
        foreach (bench.ahb_done[k])
          for (int j = 0; j < 3; j++)
            if (bench.ahb_done[k].name == name + j && !done[j]) begin
              done[j] = 1;
              failed |= bench.ahb_done[k].error;
              if (j == 1)
                waits = bench.ahb_done[k].waits;
              else
                status[j / 2] = bench.ahb_done[k].data;
            end
      end
      if (!done[0] || !done[1] || !done[2] || failed)
        bench.error($sformatf("CTRL write at lead %0d after a core reset: transfers ended %b, with ERROR %b",
                              lead, {done[2], done[1], done[0]}, failed));
      wait_core_ready(200);
      for (int t = 0; t < THREADS; t++)
        bench.thread_enabled[t] = t != 3;
      bench.enables_known = 1;
      cycles(4);
      if (drain_ready[3])
        bench.error($sformatf("CTRL write at lead %0d after a core reset: thread 3 still open", lead));
      if (waits == 0 && !status[0][0] && status[1][0]) begin
        met++;
        if (!opened)
          bench.error($sformatf("CTRL write at lead %0d in the first cycle of the copy after a core reset: thread 3 never opened",
                                lead));
      end
      set_ctrl(32'h0000_40F0);
    end
    $display("INFO CTRL writes in the first cycle of the copy after a core reset: %0d of 20", met);
    if (met == 0)
      bench.error("no CTRL write fell in the first cycle of the copy after a core reset");
  endtask

  // A core reset whose pin falls up to a dozen cycles before a counter read
  // starts. A read whose data phase starts six or more cycles after the pin
  // fell finds the core domain in reset before it can request a snapshot,
  // so it must end with ERROR. Any other read may also end with OKAY and
  // the count from before the reset.
  task automatic reset_before_read();
    int waited_errors;
    int refused;
    int late_reads;
    bench.check_percent = 0;
    waited_errors = 0;
    refused       = 0;
    late_reads    = 0;
    for (int lead = 0; lead < 12; lead++) begin
      longint unsigned count_before;
      longint          fall;
      longint          start;
      bit [31:0]       value;
      bit              err;
      int              waits;
      random_slice(0, 3 + lead % 4, 0);
      wait_quiet(600);
      count_before = bench.model.count[0][KIND_DEFERRED];
      fall  = bench.cycle;
      start = -1;
      fork
        core_reset_pulse(32);
        begin
          int name;
          int n;
          bit done;
          cycles(lead);
          bench.ahb_push(0, 12'h040, 0, -1, 0, 0, 0, 3'd2, 200);
          name = bench.ahb_name - 1;
          done = 0;
          err  = 1;
          for (n = 0; n < 400 && !done; n++) begin
            @(core_tick);
            if (start < 0 && bench.ahb_data_phase)
              start = bench.cycle;
            foreach (bench.ahb_done[k])
              if (bench.ahb_done[k].name == name) begin
                done  = 1;
                value = bench.ahb_done[k].data;
                err   = bench.ahb_done[k].error;
                waits = bench.ahb_done[k].waits;
              end
          end
          if (!done)
            bench.error("counter read behind a core reset never ended");
        end
      join
      if (err && waits > 0)
        waited_errors++;
      else if (err)
        refused++;
      if (start - fall >= 6)
        late_reads++;
      if (!err && 64'(value) != count_before)
        bench.error($sformatf("counter read %0d cycles after a core reset began: OKAY with %0d, the count was %0d",
                              start - fall, value, count_before));
      if (!err && start - fall >= 6)
        bench.error($sformatf("counter read %0d cycles after a core reset began ended with OKAY",
                              start - fall));
      wait_core_ready(200);
    end
    $display("INFO counter reads behind a core reset: %0d ended with ERROR after wait states, %0d refused at once, %0d started six or more cycles after the pin fell",
             waited_errors, refused, late_reads);
  endtask

  // A core reset alone with a thread disabled in CTRL. Issue offers that
  // thread a lane in every cycle after the reset, and the other threads'
  // drain_ready must rise within the bound.
  task automatic disabled_thread_reset(int t);
    longint checks;
    set_ctrl(32'h0000_40F0 & ~(32'h10 << t));
    for (int k = 0; k < 16; k++)
      bench.push(t, bench.alu(10 + k, 0));
    bench.press_thread = t;
    cycles(8);
    checks = bench.rise_checks;
    core_reset_pulse(32);
    for (int k = 0; k < 160; k++)
      bench.push(t, bench.alu(10 + k % 20, 0));
    cycles(64);
    bench.press_thread = -1;
    bench.stream[t].delete();
    if (bench.rise_checks == checks)
      bench.error("drain_ready was not checked after the core reset");
    wait_core_ready(200);
    set_ctrl(32'h0000_40F0);
    random_slice(t, 12, 1);
    wait_quiet(1500);
  endtask

  // The lane goes out in the cycle after it is queued, and the synchronized
  // reset is low from the second cycle after the pin falls. Land 1 is the
  // decision cycle D+1, so the pin falls before the lane is sent.
  task automatic reset_after_drain(int land);
    instr_t r;
    instr_t d;
    instr_t reader;
    int     t;
    longint sent_before;
    t = land % THREADS;
    r = bench.root(1, 2, 40'h8_4000 + 40'(land * 8));
    r.expect_first = EXPECT_DEFER;
    bench.push(t, r);
    wait_sent(t, 50);
    cycles(4);

    // One deferred lane, then the reset
    d = bench.alu(20 + land, 1);
    d.single = 1;
    sent_before = bench.drained_lanes;
    bench.config_settled = 0;
    if (land == 1) begin
      core_reset_level = 0;
      cycles(1);
      bench.push(t, d);
      cycles(31);
      core_reset_level = 1;
    end else begin
      bench.push(t, d);
      cycles(land - 2);
      core_reset_pulse(32);
    end
    if (bench.drained_lanes == sent_before)
      bench.error($sformatf("the lane for a reset in D+%0d was never sent", land));
    wait_core_ready(200);

    // Both registers that the lane named are free again
    reader = bench.alu(40, 20 + land);
    reader.expect_first  = EXPECT_EXECUTE;
    reader.expect_poison = 3'b000;
    reader.single        = 1;
    bench.push(t, reader);
    reader = bench.alu(41, 1);
    reader.expect_first  = EXPECT_EXECUTE;
    reader.expect_poison = 3'b000;
    reader.single        = 1;
    bench.push(t, reader);
    wait_sent(t, 50);
    wait_quiet(400);
  endtask

  task automatic test_reset_fabric();
    bit [31:0] data;
    bit        err;
    power_on();
    set_ctrl(32'h0000_0870);
    bench.fill_min = 10;
    bench.fill_max = 40;
    for (int t = 0; t < 3; t++)
      for (int k = 0; k < 3; k++)
        random_slice(t, bench.between(8, 30), 1);
    cycles(40);

    // Fabric reset in the middle of a counter read
    bench.ahb_push(0, 12'h044, 0, -1, 0, 0, 0, 3'd2, 64);
    while (!bench.ahb_data_phase)
      @(fab_tick);
    fab_reset_pulse(16);
    bench.expect_default_config();
    // First cycle after the reset: CTRL is back to its reset value
    fab_cycles(2);
    ahb_transfer(0, 12'h004, 0, 0, 0, data, err);
    if (data != 32'h0000_40F0)
      bench.error($sformatf("CTRL %h after a fabric reset", data));
    wait_default_config();

    // The default configuration reached the core: thread 3 drains again
    random_slice(3, 12, 1);
    wait_quiet(1500);
    check_counters_exact();

    // Fabric reset while a CTRL copy is in progress
    bench.config_settled = 0;
    ahb_write(12'h004, 32'h0000_0470);
    fab_cycles(1);
    fab_reset_pulse(16);
    bench.expect_default_config();
    fab_cycles(1);
    wait_default_config();
    random_slice(2, 10, 1);
    random_slice(3, 10, 1);
    wait_quiet(1500);

    // A write during the reset is not taken, one right after it is
    fork
      fab_reset_pulse(16);
      begin
        fab_cycles(6);
        bench.ahb_push(1, 12'h004, 32'h0000_1F70, -1, 0, 0, 0, 3'd2, 64);
      end
    join
    bench.config_settled = 0;
    fab_cycles(2);
    ahb_transfer(0, 12'h004, 0, 0, 0, data, err);
    if (data != 32'h0000_40F0)
      bench.error($sformatf("CTRL %h: a write in a fabric reset was taken", data));
    set_ctrl(32'h0000_10F0);
    for (int t = 0; t < THREADS; t++)
      random_slice(t, 20, 1);
    wait_quiet(2000);
    check_counters_exact();

    freeze_fabric_reset();
  endtask

  task automatic test_reset_both();
    bit [31:0] data;
    bit        err;
    power_on(1);
    bench.fill_min = 10;
    bench.fill_max = 40;
    for (int round = 0; round < 3; round++) begin
      start_traffic(2);
      for (int t = 0; t < THREADS; t++)
        bench.ahb_push(0, 12'h040 + 12'(16 * t), 0, -1, 0, 0, 0, 3'd2, 64);
      cycles(150 + 37 * round);
      bench.config_settled = 0;
      case (round)
        0: fork
             core_reset_pulse(32);
             fab_reset_pulse(16);
           join
        1: fork
             core_reset_pulse(32);
             begin cycles(10); fab_reset_pulse(16); end
           join
        default: fork
             fab_reset_pulse(16);
             begin fab_cycles(5); core_reset_pulse(32); end
           join
      endcase
      bench.expect_default_config();
      first_cycle_accesses();
      fab_cycles(2);
      ahb_transfer(0, 12'h000, 0, 0, 0, data, err);
      if (data != ID_RESET)
        bench.error($sformatf("ID %h after a reset of both domains", data));
      wait_default_config();
      wait_quiet(1500);
      check_counters_exact();
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_ahb();
    bit [31:0] data;
    bit        err;
    power_on();

    // Reset values, with no wait state
    bench.ahb_push(0, 12'h000, 0, 0, 1, ID_RESET);
    bench.ahb_push(0, 12'h004, 0, 0, 1, 32'h0000_40F0);
    bench.ahb_push(0, 12'h008, 0, 0, 1, 32'h0000_0001);
    bench.ahb_push(0, 12'h000, 0, 0, 1, ID_RESET);
    bench.ahb_queue[bench.ahb_queue.size() - 1].seq = 1;
    for (int k = 0; k < 16; k++)
      bench.ahb_push(0, 12'h040 + 12'(4 * k), 0, 0, 1, 0, 32'hFFFF_FFFF, 3'd2, 64);

    // ERROR: size, unmapped, read-only
    bench.ahb_push(0, 12'h000, 0, 1, 0, 0, 0, 3'd0);
    bench.ahb_push(0, 12'h004, 0, 1, 0, 0, 0, 3'd1);
    bench.ahb_push(1, 12'h004, 32'h0, 1, 0, 0, 0, 3'd3);
    bench.ahb_push(0, 12'h044, 0, 1, 0, 0, 0, 3'd1);
    bench.ahb_push(0, 12'h00C, 0, 1);
    bench.ahb_push(0, 12'h010, 0, 1);
    bench.ahb_push(0, 12'h03C, 0, 1);
    bench.ahb_push(0, 12'h080, 0, 1);
    bench.ahb_push(1, 12'h100, 0, 1);
    bench.ahb_push(0, 12'hFFC, 0, 1);
    bench.ahb_push(0, 12'h001, 0, 1);
    bench.ahb_push(1, 12'h006, 32'h0000_00F0, 1);
    bench.ahb_push(0, 12'h042, 0, 1);
    bench.ahb_push(1, 12'h000, 32'hFFFF_FFFF, 1);
    bench.ahb_push(1, 12'h008, 32'hFFFF_FFFF, 1);
    bench.ahb_push(1, 12'h048, 32'hFFFF_FFFF, 1);
    bench.ahb_push(0, 12'h000, 0, 0, 1, ID_RESET, 32'hFFFF_FFFF, 3'd2, 0, 3);
    bench.ahb_push(0, 12'h008, 0, 0, 1, 32'h0000_0001, 32'h0000_0003, 3'd2, 0, 2);
    while (!bench.ahb_idle())
      fab_cycles(1);

    // CTRL: fields written and read back, unused bits zero, threads disabled
    set_ctrl(32'hFFFF_FF0F);
    ahb_transfer(0, 12'h004, 0, 0, 0, data, err);
    if (data != 32'h0000_FF01)
      bench.error($sformatf("CTRL read %h after writing FFFFFF0F", data));
    for (int t = 0; t < THREADS; t++)
      random_slice(t, 6, 1);
    cycles(200);
    set_ctrl(32'h0000_0450);
    for (int t = 0; t < THREADS; t++)
      random_slice(t, 16, 1);
    cycles(300);
    set_ctrl(32'h0000_04F0);
    wait_quiet(2000);

    // Back-to-back writes wait for the copy
    bench.ahb_push(1, 12'h004, 32'h0000_06F0, 0, 0, 0, 0, 3'd2, 64);
    bench.ahb_push(1, 12'h004, 32'h0000_08F0, 0, 0, 0, 0, 3'd2, 64);
    bench.ahb_push(0, 12'h004, 0, 0, 1, 32'h0000_08F0);
    bench.config_settled = 0;
    bench.yield_prev     = bench.yield_count;
    bench.yield_count    = 8;
    while (!bench.ahb_idle())
      fab_cycles(1);
    wait_core_ready(200);

    // Every counter moves: deferrals, replays, holds and hits on each thread
    for (int t = 0; t < THREADS; t++) begin
      instr_t r, s, h, l;
      r = bench.root(1, 2, 40'h9_0000 + 40'(t * 256));
      s = bench.store(1, 9, 40'h9_0100, 8'hFF, 64'h99);
      h = bench.alu(1, 8, 9);
      h.expect_first = EXPECT_HOLD;
      l = bench.load(5, 8, 40'h9_0100, 8'hFF);
      bench.push(t, r);
      bench.push(t, s);
      bench.push(t, l);
      bench.push(t, h);
      bench.push(t, bench.alu(6, 1));
      bench.push(t, bench.alu(7, 6));
      for (int k = 0; k < 4 + t; k++)
        bench.push(t, bench.alu(10 + k, 7));
    end
    bench.check_percent = 100;
    // Counters read while they move
    for (int k = 0; k < 16; k++)
      bench.ahb_push(0, 12'h040 + 12'(4 * k), 0, 0, 0, 0, 0, 3'd2, 64);
    wait_quiet(2000);
    check_counters_exact();
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++)
        if (bench.model.count[t][k] == 0)
          bench.error($sformatf("counter thread %0d kind %0d never moved", t, k));

    // An ERROR to a counter address must not disturb the next counter read,
    // which goes to a counter with another value. Each ERROR follows eight
    // idle cycles, so that the crossing has finished the last read and would
    // still be busy with a fetch started by the ERROR.
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++) begin
        int other;
        other = (k + 1) % COUNTER_KINDS;
        if (bench.model.count[t][k] == bench.model.count[t][other])
          continue;
        bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * k), 0, 1, 0, 0, 0, 3'(k % 2), 0, 8);
        bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * other), 0, 0, 0, 0, 0, 3'd2, 64);
        bench.ahb_push(0, 12'h041 + 12'(16 * t + 4 * k), 0, 1, 0, 0, 0, 3'd2, 0, 8);
        bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * other), 0, 0, 0, 0, 0, 3'd2, 64);
        bench.ahb_push(1, 12'h040 + 12'(16 * t + 4 * k), 32'h0, 1, 0, 0, 0, 3'd2, 0, 8);
        bench.ahb_push(0, 12'h040 + 12'(16 * t + 4 * other), 0, 0, 0, 0, 0, 3'd2, 64);
      end
    while (!bench.ahb_idle())
      fab_cycles(1);
    cycles(10);

    // Yield counts at both ends, with three threads ready to walk
    yield_round(8'hFF);
    yield_round(8'hFE);
    yield_round(8'h03);
    yield_round(8'h00);
    set_ctrl(32'h0000_40F0);
    check_counters_exact();

    counter_freeze();
  endtask

  // Three slices filled at once, so that the walk must share the lanes
  task automatic yield_round(bit [7:0] count);
    instr_t roots [3];
    set_ctrl({16'h0, count, 8'hF0});
    bench.fill_auto = 0;
    for (int t = 0; t < 3; t++) begin
      roots[t] = bench.root(1, 2, 40'hF000 + 40'(t * 8));
      bench.push(t, roots[t]);
      for (int k = 0; k < 120; k++)
        bench.push(t, bench.alu(3 + k % 40, 1));
    end
    for (int t = 0; t < 3; t++)
      wait_sent(t, 400);
    cycles(12);
    for (int t = 0; t < 3; t++)
      bench.schedule_fill(t, root_miss(t, roots[t].name), 0);
    wait_quiet(1000);
    bench.fill_auto = 1;
    $display("INFO yield %0d: longest run while another thread waited %0d entries", count,
             bench.yield_seen_max);
    bench.yield_seen_max = 0;
  endtask

  // ==========================================================================
  // Counter freeze
  // ==========================================================================

  // Every kind of event on every thread. The hold and the hits repeat until
  // the root's fill has been replayed and its readers have retired. The held
  // lane reads r0 twice, because no slice writes r0.
  task automatic thread_wave(int t, int fill_delay);
    instr_t r, s, h, l;
    r = bench.root(1, 2, 40'hA_0000 + 40'(t * 256));
    r.fill_delay = fill_delay + 8 * t;
    s = bench.store(1, 9, 40'hA_0100, 8'hFF, 64'h77);
    h = bench.alu(1, 0, 0);
    h.expect_first = EXPECT_HOLD;
    l = bench.load(5, 8, 40'hA_0100, 8'hFF);
    bench.push(t, r);
    bench.push(t, s);
    bench.push(t, l);
    bench.push(t, h);
    bench.push(t, bench.alu(6, 1));
    bench.push(t, bench.alu(7, 6));
    for (int k = 0; k < 6; k++)
      bench.push(t, bench.alu(10 + k, 7));
  endtask

  task automatic counter_wave(int fill_delay);
    for (int t = 0; t < THREADS; t++)
      thread_wave(t, fill_delay);
  endtask

  // A root with a long run of dependents, which the walk replays close
  // behind their capture once the fill is in
  task automatic long_slice(int t, int fill_delay, int length);
    instr_t r;
    r = bench.root(1, 2, 40'hB_0000 + 40'(t * 256));
    r.fill_delay = fill_delay;
    bench.push(t, r);
    for (int k = 0; k < length; k++)
      bench.push(t, bench.alu(20 + k % 30, 1));
  endtask

  // Threads 0 and 1 hold and hit from the start while threads 2 and 3
  // defer and replay long slices, so that every kind of event goes on for
  // about 200 cycles. Each pair then takes the other's traffic.
  task automatic landing_traffic();
    thread_wave(0, 100);
    thread_wave(1, 100);
    long_slice(2, 50, 160);
    long_slice(3, 20, 160);
    for (int t = 0; t < THREADS; t++)
      random_slice(t, bench.between(12, 24), 1);
    thread_wave(2, 100);
    thread_wave(3, 100);
  endtask

  // The model counts an event exactly only when the cycles around it are
  // clear of the copy, so traffic starts a few cycles after it is seen
  task automatic after_landing();
    cycles(COUNT_EARLY + 1);
  endtask

  // Every counter read while none can move, and its value taken as the
  // model's count. A copy of freeze that landed among events leaves the
  // model a range.
  task automatic learn_counters();
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++) begin
        bit [31:0] value;
        bit        err;
        read_counter(t, k, value, err);
        if (err)
          bench.error($sformatf("counter thread %0d kind %0d read ERROR", t, k));
        else if (!bench.model.learn_count(t, k, 64'(value)))
          bench.error($sformatf("counter thread %0d kind %0d is %0d, the model counted %0d to %0d",
                                t, k, value, bench.model.count_low[t][k], bench.model.count[t][k]));
      end
  endtask

  task automatic check_frozen_events(string step);
    longint unsigned frozen [COUNTER_KINDS];
    for (int k = 0; k < COUNTER_KINDS; k++) begin
      frozen[k] = 0;
      for (int t = 0; t < THREADS; t++) begin
        frozen[k] += bench.model.frozen_events[t][k];
        if (bench.model.frozen_events[t][k] == 0)
          bench.error($sformatf("%s: no event of thread %0d kind %0d while the counters were frozen",
                                step, t, k));
      end
    end
    $display("INFO %s: events by kind while frozen %0d %0d %0d %0d", step, frozen[0], frozen[1],
             frozen[2], frozen[3]);
    bench.model.clear_event_tallies();
  endtask

  task automatic check_landing_events(string step);
    longint unsigned unsure [COUNTER_KINDS];
    for (int k = 0; k < COUNTER_KINDS; k++) begin
      unsure[k] = 0;
      for (int t = 0; t < THREADS; t++)
        unsure[k] += bench.model.unsure_events[t][k];
      if (unsure[k] == 0)
        bench.error($sformatf("%s: no event of kind %0d while the copy was landing", step, k));
    end
    $display("INFO %s: events by kind while the copy was landing %0d %0d %0d %0d", step, unsure[0],
             unsure[1], unsure[2], unsure[3]);
    bench.model.clear_event_tallies();
  endtask

  task automatic save_counts(output longint unsigned saved [THREADS][COUNTER_KINDS]);
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++)
        saved[t][k] = bench.model.count[t][k];
  endtask

  task automatic check_counted(string step, longint unsigned saved [THREADS][COUNTER_KINDS]);
    for (int t = 0; t < THREADS; t++)
      for (int k = 0; k < COUNTER_KINDS; k++)
        if (bench.model.count[t][k] == saved[t][k])
          bench.error($sformatf("%s: counter thread %0d kind %0d took no event", step, t, k));
  endtask

  task automatic check_ctrl(bit [31:0] expected, string step);
    bit [31:0] data;
    bit        err;
    ahb_transfer(0, 12'h004, 0, 0, 0, data, err);
    if (data != expected)
      bench.error($sformatf("CTRL read %h %s, expected %h", data, step, expected));
  endtask

  // Freeze set and cleared among events of every kind on every thread, a
  // read right behind each write, and a write that waits for a copy
  task automatic counter_freeze();
    int              name;
    longint unsigned saved [THREADS][COUNTER_KINDS];

    bench.check_percent = 100;
    wait_quiet(2000);
    check_counters_exact();
    bench.model.clear_event_tallies();

    // Freeze lands among the events, then the counters hold under more
    landing_traffic();
    cycles(40);
    set_ctrl(32'h0000_40F1);
    check_ctrl(32'h0000_40F1, "with freeze set");
    check_landing_events("freeze set among events");
    learn_counters();
    counter_wave(60);
    wait_quiet(3000);
    check_counters_exact();
    check_frozen_events("counters frozen");

    // Counting starts again with the copy of a clear freeze
    set_ctrl(32'h0000_40F0);
    check_counters_exact();
    save_counts(saved);
    counter_wave(40);
    wait_quiet(3000);
    check_counters_exact();
    check_counted("after the freeze", saved);

    // Each write read back at once. The last write comes while the copy of
    // the one before is in progress and must wait for it.
    bench.config_settled = 0;
    bench.yield_prev     = bench.yield_count;
    bench.ahb_push(1, 12'h004, 32'h0000_40F1, 0, 0, 0, 0, 3'd2, 64);
    bench.ahb_push(0, 12'h004, 0, 0, 1, 32'h0000_40F1);
    bench.ahb_push(1, 12'h004, 32'h0000_40F0, 0, 0, 0, 0, 3'd2, 64);
    bench.ahb_push(0, 12'h004, 0, 0, 1, 32'h0000_40F0);
    bench.ahb_push(1, 12'h004, 32'h0000_40F1, 0, 0, 0, 0, 3'd2, 64);
    name = bench.ahb_name - 1;
    bench.ahb_push(0, 12'h004, 0, 0, 1, 32'h0000_40F1);
    while (!bench.ahb_idle())
      fab_cycles(1);
    foreach (bench.ahb_done[k])
      if (bench.ahb_done[k].name == name) begin
        $display("INFO CTRL write behind a copy in progress: %0d wait states",
                 bench.ahb_done[k].waits);
        if (bench.ahb_done[k].waits == 0)
          bench.error("CTRL write during a copy ended without a wait state");
      end
    wait_core_ready(200);
    after_landing();
    counter_wave(60);
    wait_quiet(3000);
    check_counters_exact();
    check_frozen_events("freeze by a write that waited");

    // Freeze cleared among the events, then counted exactly
    landing_traffic();
    cycles(40);
    set_ctrl(32'h0000_40F0);
    check_ctrl(32'h0000_40F0, "with freeze clear");
    counter_wave(40);
    wait_quiet(3000);
    learn_counters();
    check_landing_events("freeze cleared among events");
    save_counts(saved);
    counter_wave(40);
    wait_quiet(3000);
    check_counters_exact();
    check_counted("after a freeze cleared among events", saved);
  endtask

  // Frozen counters are cleared by a core reset, and stay at zero once the
  // copy after the reset lands
  task automatic freeze_core_reset();
    longint unsigned saved [THREADS][COUNTER_KINDS];
    bench.check_percent = 100;
    save_counts(saved);
    counter_wave(60);
    wait_quiet(3000);
    check_counters_exact();
    check_counted("before the freeze", saved);
    set_ctrl(32'h0000_40F1);
    landing_traffic();
    cycles(60);
    core_reset_pulse(32);
    wait_core_ready(200);
    bench.model.clear_event_tallies();
    after_landing();
    counter_wave(60);
    wait_quiet(3000);
    check_counters_exact();
    check_frozen_events("frozen after a core reset");

    set_ctrl(32'h0000_40F0);
    save_counts(saved);
    counter_wave(40);
    wait_quiet(3000);
    check_counters_exact();
    check_counted("after a core reset and the freeze", saved);
  endtask

  // A fabric reset clears freeze, and its default copy lets the counters
  // count again
  task automatic freeze_fabric_reset();
    longint unsigned saved [THREADS][COUNTER_KINDS];
    bench.check_percent = 100;
    set_ctrl(32'h0000_40F1);
    bench.model.clear_event_tallies();
    after_landing();
    counter_wave(60);
    wait_quiet(3000);
    check_counters_exact();
    check_frozen_events("frozen before a fabric reset");

    // Fabric reset among the events
    landing_traffic();
    cycles(40);
    fab_reset_pulse(16);
    bench.expect_default_config();
    fab_cycles(2);
    check_ctrl(32'h0000_40F0, "after a fabric reset with freeze set");
    wait_default_config();
    wait_quiet(3000);
    learn_counters();
    check_landing_events("fabric reset among events");

    save_counts(saved);
    counter_wave(40);
    wait_quiet(3000);
    check_counters_exact();
    check_counted("after a fabric reset", saved);
  endtask

  task automatic test_random();
    int quiet_thread;
    bit disabled;
    int disabled_at;
    power_on();
    quiet_thread = -1;
    disabled     = 0;
    disabled_at  = 0;
    bench.replay_ready_percent = 70;
    bench.pair_percent         = 70;
    bench.retire_min           = 1;
    bench.retire_max           = 6;
    bench.fill_min             = 5;
    bench.fill_max             = 80;
    bench.check_percent        = 70;
    bench.replay_check_percent = 50;
    set_ctrl({16'h0, 8'(bench.between(0, 12)), 8'hF0});
    for (int n = 0; n < 8000; n++) begin
      for (int t = 0; t < THREADS; t++)
        if (bench.stream[t].size() < 4 && bench.chance(4) && t != quiet_thread)
          random_slice(t, bench.between(4, 48), 1);
      // A thread is disabled only with no miss outstanding
      if (n % 1500 == 700)
        quiet_thread = bench.below(4);
      if (quiet_thread >= 0 && !disabled && bench.thread_quiet(quiet_thread) &&
          bench.fill_queue.size() == 0) begin
        set_ctrl({16'h0, 8'(bench.between(0, 16)), 8'hF0 & ~(8'h10 << quiet_thread)});
        random_slice(quiet_thread, 8, 1);
        disabled = 1;
        disabled_at = n;
      end
      if (disabled && n > disabled_at + 150) begin
        set_ctrl({16'h0, 8'(bench.between(0, 16)), 8'hF0});
        disabled     = 0;
        quiet_thread = -1;
      end
      if (n % 500 == 250)
        for (int k = 0; k < 16; k++)
          bench.ahb_push(0, 12'h040 + 12'(4 * bench.below(16)), 0, 0, 0, 0, 0, 3'd2, 64);
      cycles(1);
    end
    wait_quiet(4000);
    check_counters_exact();
  endtask

  // Run selection
  task automatic run_test();
    case (test)
      "workload":     test_workload();
      "idle":         test_idle();
      "fill_latency": test_fill_latency();
      "decision":     test_decision();
      "stores":       test_stores();
      "full":         test_full();
      "replay_miss":  test_replay_miss();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "ahb":          test_ahb();
      "random":       test_random();
      default: begin
        $display("ERROR unknown test %s", test);
        bench.errors++;
      end
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_arg))
      period_arg = 1.25;
    core_period = period_arg;
    fab_period  = 2.0 * 1.25;
    fab_phase   = 0.31 + 0.01 * (seed % 50);
    time_limit  = 200000.0;
    if (!$value$plusargs("store_entries=%d", store_entries))
      store_entries = STORE_ENTRIES;
    bench = new(test, seed, store_entries);
    bench.debug = $test$plusargs("debug");
    orphan_fill_arg  = $test$plusargs("lsu_orphan_fill");
    old_ids_arg      = $test$plusargs("lsu_old_ids");
    bench.stale_line = $test$plusargs("lsu_stale_line");
    bench.late_verdict    = $test$plusargs("late_verdict");
    bench.decision_figure = $test$plusargs("decision_figure");
    if (orphan_fill_arg)
      $display("INFO the LSU returns the fills of discarded loads");
    if (old_ids_arg)
      $display("INFO the LSU keeps any one miss ID free, none reserved");
    if (bench.stale_line)
      $display("INFO the LSU sends lines without the stores completed since their fetch");
    if (bench.late_verdict)
      $display("INFO the scoreboard sees the verdicts one cycle late");
    if (!$value$plusargs("debug_from=%d", bench.debug_from))
      bench.debug_from = -1;
    if (!$value$plusargs("debug_to=%d", bench.debug_to))
      bench.debug_to = -1;
    if (!$value$plusargs("debug_thread=%d", bench.debug_thread))
      bench.debug_thread = 0;
    $display("INFO test %s seed %0d core period %0.3f ns", test, seed, core_period);
    $display("INFO banks of %0d entries, %0d store-check entries, ID %h", BANK_ENTRIES,
             STORE_ENTRIES, ID_RESET);

    drain_valid          = 0;
    replay_ready         = 0;
    replay_retire_valid  = 0;
    replay_miss_valid    = 0;
    fill_valid           = 0;
    stchk_valid          = 0;
    ahb_hsel             = 0;
    ahb_htrans           = 0;
    started              = 1;

    run_test();
    finish_run(0);
  end

endmodule
