// ============================================================================
// dq_regs_unit_tb.sv: counters and CTRL copy at the register block
// ============================================================================

`timescale 1ns/1ps

module dq_regs_unit_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime FAB_PERIOD       = 2.5;
  localparam realtime RESET_LENGTH     = 40.0;
  localparam int      FAB_RESET_CYCLES = 16;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNT  = 12'h040;

  localparam logic [31:0] CTRL_RESET = 32'h0000_40F0;

  // The block's variant and revision, as its top sets them, and the ID that
  // they give
`ifdef DQ_DEEP
  localparam logic [7:0]  VARIANT  = 8'h01;
  localparam logic [7:0]  REVISION = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h5744_0101;
`else
  localparam logic [7:0]  VARIANT  = 8'h00;
  localparam logic [7:0]  REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = 32'h5744_0002;
`endif

  logic    core_clk = 1'b0;
  logic    fab_clk  = 1'b0;
  realtime core_period = 1.25;
  realtime fab_phase;
  int      fab_phase_ps;
  int      core_reset_cycles = 32;

  // The fabric clock starts at an offset drawn from the seed, so that runs
  // with different seeds place the crossings differently. A core reset
  // lasts the minimum length of 40 ns at the core period of the run.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps))
      fab_phase_ps = $urandom_range(0, 2499);
    fab_phase         = fab_phase_ps / 1000.0;
    core_reset_cycles = int'($ceil(RESET_LENGTH / core_period - 0.001));
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
      end
    join_none
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Both resets stand for the outputs of the reset synchronizers in
  // wakefield_dq, so they change with their own clocks.
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [3:0]  cfg_thread_enable;
  logic [7:0]  cfg_yield;
  logic [31:0] count_increment = '0;

  // The slave is alone on the bus, so its own hreadyout is hready.
  dq_regs #(
    .VARIANT  (VARIANT),
    .REVISION (REVISION)
  ) dut (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_thread_enable (cfg_thread_enable),
    .cfg_yield         (cfg_yield),
    .count_increment   (count_increment)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    errors;
  int    section_errors;
  string section_first;

  function automatic void fail(string text);
    errors++;
    section_errors++;
    if (section_first == "")
      section_first = text;
    if (errors <= 20)
      $display("ERROR %0t ps: %s", $time, text);
  endfunction

  // ==========================================================================
  // Core side: events, core reset and the expected counts
  // ==========================================================================

  // Inputs change a quarter period after each rising edge, when the
  // outputs of that edge are sampled.
  event core_tick;

  bit          events_on;
  int          core_reset_left = 32;
  bit          core_in_reset;
  int unsigned core_cycle;

  // Every CTRL value that may land, found by its thread enables and yield
  // count. The bench gives each write a yield of its own, so every copy
  // that changes freeze also changes these ports.
  bit          ctrl_known [4096];
  bit          ctrl_freeze [4096];

  logic [11:0] landed_last;
  bit          copy_freeze;
  int          landings;
  int          edges_of_one;
  int          edges_of_zero;

  logic [31:0] expected [16];
  logic [31:0] counted_since;
  bit          watching;
  int          watch_index;
  logic [31:0] watch_values [$];

  function automatic logic [31:0] random_events();
    logic [31:0] events;
    for (int n = 0; n < 16; n++)
      events[2*n +: 2] = 2'($urandom_range(0, 2));
    return events;
  endfunction

  always @(posedge core_clk) begin
    logic        reset_before;
    logic [31:0] events_before;
    bit          copy_before;
    logic [11:0] landed;
    logic        reset_now;
    logic [31:0] events_now;

    #(core_period / 4);
    core_cycle++;
    reset_before  = core_rst_n;
    events_before = count_increment;
    copy_before   = copy_freeze;
    landed        = {cfg_thread_enable, cfg_yield};

    // copy of CTRL
    if (reset_before !== 1'b1) begin
      copy_freeze = 1'b0;
      if (cfg_thread_enable !== 4'd0)
        fail($sformatf("core copy enables threads %b during a core reset", cfg_thread_enable));
    end else if (landed !== landed_last) begin
      landings++;
      if (!$isunknown(landed) && ctrl_known[landed]) begin
        copy_freeze = ctrl_freeze[landed];
      end else begin
        fail($sformatf("core copy took enables %b and yield %0d, which CTRL never held",
                       cfg_thread_enable, cfg_yield));
      end
      if (copy_freeze && !copy_before && events_before != '0)
        edges_of_one++;
      if (!copy_freeze && copy_before && events_before != '0)
        edges_of_zero++;
    end
    landed_last = landed;

    // stimulus of this cycle
    reset_now = 1'b1;
    if (core_reset_left > 0) begin
      reset_now = 1'b0;
      core_reset_left--;
    end
    events_now = events_on ? random_events() : '0;

    // An event counts when the copy is 0 in its own cycle and the next
    if (!reset_now) begin
      foreach (expected[n])
        expected[n] = '0;
    end else if (reset_before === 1'b1 && !copy_before && !copy_freeze) begin
      foreach (expected[n])
        expected[n] += 32'(events_before[2*n +: 2]);
      counted_since += 32'(event_total(events_before));
    end

    core_rst_n      = reset_now;
    core_in_reset   = !reset_now;
    count_increment = events_now;
    if (watching)
      watch_values.push_back(expected[watch_index]);
    -> core_tick;
  end

  function automatic int event_total(logic [31:0] events);
    int total;
    total = 0;
    for (int n = 0; n < 16; n++)
      total += int'(events[2*n +: 2]);
    return total;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  event    fab_tick;
  realtime fab_tick_time;

  always @(posedge fab_clk) begin
    #(FAB_PERIOD / 4);
    fab_tick_time = $realtime;
    -> fab_tick;
  end

  // A transfer that a core-side task starts waits for the next fabric tick,
  // because an address set between an edge and its tick would be missed.
  task automatic ahb_align();
    if ($realtime != fab_tick_time)
      @(fab_tick);
  endtask

  task automatic ahb_address(bit write, logic [11:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
  endtask

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Wait states of the data phase now in progress, up to its last cycle
  task automatic ahb_data_phase(output int waits);
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(fab_tick);
      waits++;
      if (waits > 400) begin
        fail("AHB data phase never ended");
        return;
      end
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits);
    ahb_align();
    ahb_address(write, address);
    ahb_data_phase(waits);
    @(fab_tick);
    ahb_idle();
    ahb_hwdata = write_data;
    ahb_data_phase(waits);
    read_data = ahb_hrdata;
    error     = ahb_hresp === 1'b1;
    @(fab_tick);
  endtask

  // A second transfer whose address phase is the first one's data phase
  task automatic ahb_pair(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input bit next_write, input logic [11:0] next_address,
                          input logic [31:0] next_data, output logic [31:0] read_data,
                          output bit error, output int waits);
    int first_waits;
    ahb_align();
    ahb_address(write, address);
    ahb_data_phase(first_waits);
    @(fab_tick);
    ahb_address(next_write, next_address);
    ahb_hwdata = write_data;
    ahb_data_phase(first_waits);
    if (ahb_hresp === 1'b1)
      fail($sformatf("ERROR on the transfer to %h ahead of a pair", address));
    @(fab_tick);
    ahb_idle();
    ahb_hwdata = next_data;
    ahb_data_phase(waits);
    read_data = ahb_hrdata;
    error     = ahb_hresp === 1'b1;
    @(fab_tick);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    ahb_transfer(1'b0, address, '0, data, error, waits);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] ctrl_value;
  int          yield_next = 1;

  function automatic logic [11:0] copy_key(logic [31:0] value);
    return {value[7:4], value[15:8]};
  endfunction

  function automatic logic [31:0] ctrl_fields(logic [31:0] value);
    return value & 32'h0000_FFF1;
  endfunction

  // A new CTRL value with its own yield count, random thread enables that
  // leave at least one thread on, and random unused bits
  function automatic logic [31:0] next_ctrl(bit freeze);
    logic [31:0] value;
    if (yield_next == 64)
      yield_next++;
    if (yield_next > 255)
      $fatal(1, "the run needs more CTRL values than there are yield counts");
    value       = $urandom();
    value[0]    = freeze;
    value[7:4]  = 4'($urandom_range(1, 15));
    value[15:8] = 8'(yield_next);
    yield_next++;
    ctrl_known[copy_key(value)]  = 1'b1;
    ctrl_freeze[copy_key(value)] = freeze;
    return value;
  endfunction

  task automatic wait_copy(logic [31:0] value, int mark);
    int cycles;
    cycles = 0;
    while (!(landings > mark && landed_last === copy_key(value))) begin
      @(core_tick);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("copy of CTRL %h never landed", ctrl_fields(value)));
        return;
      end
    end
  endtask

  task automatic write_ctrl(bit freeze);
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          waits;
    int          mark;
    value = next_ctrl(freeze);
    mark  = landings;
    ahb_transfer(1'b1, ADDRESS_CTRL, value, unused, error, waits);
    if (error)
      fail("CTRL write ended with ERROR");
    ctrl_value = ctrl_fields(value);
    wait_copy(ctrl_value, mark);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] data;
    bit          error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s read ended with ERROR", name));
    else if (data !== want)
      fail($sformatf("%s read %h, expected %h", name, data, want));
  endtask

  // STATUS with the core out of reset and no copy in progress
  task automatic wait_settled();
    logic [31:0] data;
    bit          error;
    for (int n = 0; n < 100; n++) begin
      ahb_read(ADDRESS_STATUS, data, error);
      if (!error && data === 32'h0000_0001)
        return;
    end
    fail($sformatf("STATUS still %h after 100 reads", data));
  endtask

  // The counter must read one of the values that it held during the read
  task automatic read_counter(int index);
    logic [31:0] data;
    bit          error;
    bit          found;
    watch_index = index;
    watch_values.delete();
    watch_values.push_back(expected[index]);
    watching = 1'b1;
    ahb_read(ADDRESS_COUNT + 12'(4 * index), data, error);
    repeat (3) @(core_tick);
    watching = 1'b0;
    found = 1'b0;
    foreach (watch_values[k])
      if (watch_values[k] === data)
        found = 1'b1;
    if (error)
      fail($sformatf("counter %0d read ended with ERROR", index));
    else if (!found)
      fail($sformatf("counter %0d read %0d, expected %0d to %0d", index, data,
                     watch_values[0], watch_values[watch_values.size() - 1]));
  endtask

  // Every counter, with no event for some cycles before and during the reads
  task automatic read_counters_quiet();
    bit was_on;
    was_on    = events_on;
    events_on = 1'b0;
    repeat (4) @(core_tick);
    for (int n = 0; n < 16; n++)
      read_counter(n);
    events_on = was_on;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_core_reset();
    core_reset_left = core_reset_cycles;
    @(core_tick);
  endtask

  task automatic wait_core_reset_end();
    while (core_reset_left > 0 || core_in_reset)
      @(core_tick);
  endtask

  task automatic fabric_reset();
    @(fab_tick);
    ahb_idle();
    fab_rst_n = 1'b0;
    ctrl_value = CTRL_RESET;
    repeat (FAB_RESET_CYCLES) @(fab_tick);
    fab_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length, then the first copy of CTRL
  task automatic reset_both();
    int mark;
    events_on = 1'b0;
    @(fab_tick);
    mark = landings;
    start_core_reset();
    fabric_reset();
    wait_core_reset_end();
    wait_copy(CTRL_RESET, mark);
    wait_settled();
  endtask

  // ==========================================================================
  // Sections
  // ==========================================================================

  int passed_sections;
  int failed_sections;

  task automatic begin_section();
    section_errors   = 0;
    section_first    = "";
    edges_of_one     = 0;
    edges_of_zero    = 0;
  endtask

  task automatic end_section(string name, string summary);
    if (section_errors == 0) begin
      $display("PASS %s: %s", name, summary);
      passed_sections++;
    end else begin
      $display("FAIL %s: %s (%0d errors)", name, section_first, section_errors);
      failed_sections++;
    end
  endtask

  // Reset values, read-back and the wait of a write during a copy
  task automatic section_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    bit          error;
    int          waits;
    int          write_waits;
    begin_section();
    reset_both();
    check_register(ADDRESS_ID, ID_VALUE, "ID");
    check_register(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    check_register(ADDRESS_STATUS, 32'h0000_0001, "STATUS");
    read_counters_quiet();

    first  = next_ctrl(1'b1);
    second = next_ctrl(1'b0);
    ahb_pair(1'b1, ADDRESS_CTRL, first, 1'b1, ADDRESS_CTRL, second, data, error, write_waits);
    if (error)
      fail("CTRL write behind a CTRL write ended with ERROR");
    if (write_waits < 1)
      fail("CTRL write during a copy took no wait state");
    ctrl_value = ctrl_fields(second);
    wait_copy(ctrl_value, landings - 1);
    wait_settled();

    first = next_ctrl(1'b1);
    ahb_pair(1'b1, ADDRESS_CTRL, first, 1'b0, ADDRESS_CTRL, '0, data, error, waits);
    ctrl_value = ctrl_fields(first);
    if (error || data !== ctrl_value)
      fail($sformatf("CTRL read right behind its write gave %h, expected %h", data, ctrl_value));
    check_register(ADDRESS_CTRL, ctrl_value, "CTRL");
    wait_copy(ctrl_value, landings - 1);
    end_section("registers", $sformatf("reset values, read-back, %0d wait states on a write during a copy",
                                       write_waits));
  endtask

  // Copies of freeze landing among events on every counter
  task automatic section_freeze_landing(int rounds);
    begin_section();
    reset_both();
    events_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      write_ctrl(1'b1);
      repeat ($urandom_range(0, 12)) @(core_tick);
      read_counter($urandom_range(0, 15));
      write_ctrl(1'b0);
      repeat ($urandom_range(0, 12)) @(core_tick);
      read_counter($urandom_range(0, 15));
      if (round % 2 == 1)
        read_counters_quiet();
    end
    read_counters_quiet();
    if (edges_of_one == 0 || edges_of_zero == 0)
      fail("no copy of freeze landed right behind a cycle with events");
    end_section("freeze_landing", $sformatf("%0d copies of 1 and %0d of 0 landed right behind events",
                                            edges_of_one, edges_of_zero));
  endtask

  // Core reset of frozen counters in mid-traffic. The copy is clear from
  // the reset until CTRL is copied again, so the events of that window count.
  task automatic section_core_reset(bit freeze);
    logic [31:0] data;
    bit          error;
    int          mark;
    string       name;
    name = freeze ? "core_reset_frozen" : "core_reset_counting";
    begin_section();
    reset_both();
    events_on = 1'b1;
    write_ctrl(freeze);
    repeat ($urandom_range(5, 20)) @(core_tick);
    start_core_reset();
    repeat (FAB_RESET_CYCLES / 2) @(fab_tick);
    ahb_read(ADDRESS_COUNT + 12'(4 * $urandom_range(0, 15)), data, error);
    if (!error)
      fail("counter read during a core reset ended with OKAY");
    check_register(ADDRESS_CTRL, ctrl_value, "CTRL during a core reset");
    wait_core_reset_end();
    counted_since = 0;
    mark = landings;
    wait_copy(ctrl_value, mark);
    if (counted_since == 0)
      fail("no event counted between the core reset and the copy after it");
    repeat ($urandom_range(5, 20)) @(core_tick);
    wait_settled();
    read_counters_quiet();
    end_section(name, $sformatf("%0d events counted between the core reset and the copy",
                                counted_since));
  endtask

  // Fabric reset while the core copy is frozen; the copy of the reset
  // value clears freeze
  task automatic section_fabric_reset();
    int mark;
    begin_section();
    reset_both();
    events_on = 1'b1;
    write_ctrl(1'b1);
    repeat ($urandom_range(5, 20)) @(core_tick);
    mark          = landings;
    counted_since = 0;
    fabric_reset();
    wait_copy(CTRL_RESET, mark);
    if (counted_since != 0)
      fail($sformatf("%0d events counted before the copy of the reset value", counted_since));
    repeat ($urandom_range(5, 20)) @(core_tick);
    wait_settled();
    check_register(ADDRESS_CTRL, CTRL_RESET, "CTRL after a fabric reset");
    read_counters_quiet();
    end_section("fabric_reset_frozen", "the reset value of CTRL clears freeze in the core copy");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $display("core period %0.3f ns, fabric clock phase %0d ps, core reset %0d cycles",
             core_period, fab_phase_ps, core_reset_cycles);
    ctrl_known[copy_key(CTRL_RESET)]  = 1'b1;
    ctrl_freeze[copy_key(CTRL_RESET)] = 1'b0;
    ctrl_value = CTRL_RESET;
    @(fab_tick);

    section_registers();
    section_freeze_landing(8);
    section_core_reset(1'b1);
    section_core_reset(1'b0);
    section_fabric_reset();

    if (failed_sections == 0 && errors == 0) begin
      $display("UNIT PASS: %0d sections, %0d core cycles", passed_sections, core_cycle);
      $finish;
    end else begin
      $display("UNIT FAIL: %0d of %0d sections failed", failed_sections, passed_sections + failed_sections);
      $fatal(1, "unit bench failed");
    end
  end

  // watchdog
  initial begin
    #200us;
    $display("FAIL watchdog: the run did not end");
    $display("UNIT FAIL: watchdog");
    $fatal(1, "unit bench did not end");
  end

endmodule
