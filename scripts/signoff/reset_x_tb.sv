// ============================================================================
// reset_x_tb.sv: control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FAB_PERIOD  = 2.5;
  localparam real RESET_NS    = 40.0;
  localparam int  IDLE_CYCLES = 200;
  localparam int  BUSY_CYCLES = 300;

  // --------------------------------------------------------------------------
  // Block, with every input unknown until the resets start
  // --------------------------------------------------------------------------

  // A slice position with its wrap bit takes 9 bits in the base block and
  // 10 in the deep one, whose thread banks hold 512 entries.
`ifdef DQ_DEEP
  localparam int POSITION_BITS = 10;
`else
  localparam int POSITION_BITS = 9;
`endif

  typedef logic [POSITION_BITS-1:0]   position_t;
  typedef logic [2*POSITION_BITS-1:0] age_pair_t;
  typedef logic [POSITION_BITS:0]     replay_tag_t;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic [1:0]   drain_valid;
  logic [1:0]   drain_thread;
  logic [33:0]  drain_tag0;
  logic [33:0]  drain_tag1;
  logic [127:0] drain_entry0;
  logic [127:0] drain_entry1;
  logic [3:0]   drain_ready;
  logic         drain_verdict_valid;
  logic [1:0]   drain_defer;
  logic [1:0]   drain_hold;
  logic [5:0]   drain_poison;
  age_pair_t    drain_age;
  logic [1:0]   replay_valid;
  logic [1:0]   replay_thread;
  logic [127:0] replay_entry0;
  logic [127:0] replay_entry1;
  replay_tag_t  replay_tag0;
  replay_tag_t  replay_tag1;
  logic         replay_ready;
  logic [1:0]   replay_retire_valid;
  logic [1:0]   replay_retire_thread;
  logic         replay_miss_valid;
  logic [1:0]   replay_miss_thread;
  position_t    replay_miss_pos;
  logic [2:0]   replay_miss_id;
  logic         fill_valid;
  logic [1:0]   fill_thread;
  logic [2:0]   fill_miss;
  logic [63:0]  fill_data;
  logic         fill_ready;
  logic         stchk_valid;
  logic [1:0]   stchk_thread;
  position_t    stchk_age;
  logic [39:0]  stchk_addr;
  logic [7:0]   stchk_mask;
  logic         stchk_ready;
  logic         stchk_rsp_valid;
  logic         stchk_rsp_hit;
  logic         stchk_rsp_fwd;
  logic [63:0]  stchk_rsp_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

`ifdef DQ_DEEP
  wakefield_dq_deep dut (.*);
`else
  wakefield_dq dut (.*);
`endif

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  // A domain named here keeps its reset pin high from X, which must fail
  string skipped;
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped))
      skipped = "";
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Checked a quarter period after each rising edge, once both reset pins
  // have been released.
  bit checking;
  int core_faults;
  int fab_faults;

  initial begin
    forever begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      if (checking && $isunknown({drain_ready, drain_verdict_valid, drain_defer, drain_hold,
                                  replay_valid, fill_ready, stchk_ready, stchk_rsp_valid,
                                  stchk_rsp_hit, stchk_rsp_fwd, scan_out})) begin
        if (core_faults < 5)
          $display("X at %0.2f ns: drain_ready %b verdict %b defer %b hold %b replay_valid %b fill_ready %b stchk_ready %b rsp %b%b%b scan_out %b",
                   $realtime, drain_ready, drain_verdict_valid, drain_defer, drain_hold, replay_valid,
                   fill_ready, stchk_ready, stchk_rsp_valid, stchk_rsp_hit, stchk_rsp_fwd, scan_out);
        core_faults++;
      end
    end
  end

  initial begin
    forever begin
      @(posedge fab_clk);
      #(FAB_PERIOD / 4.0);
      if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (fab_faults < 5)
          $display("X at %0.2f ns: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        fab_faults++;
      end
    end
  end

  // Traffic seen at the ports
  int deferred;
  int replayed;
  int responses;
  int transfers;
  logic [31:0] id_word;

  always @(posedge core_clk) begin
    if (checking) begin
      deferred <= deferred + (drain_verdict_valid === 1'b1 ? $countones(drain_defer) : 0);
      replayed <= replayed + (replay_ready === 1'b1 ? $countones(replay_valid) : 0);
      responses <= responses + (stchk_rsp_valid === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Core-side traffic
  // --------------------------------------------------------------------------

  // Tag fields: dest 5:0, dest_valid 6, src0 12:7, src0_valid 13, src1
  // 19:14, src1_valid 20, mem_base 28, store 29, root 30, miss 33:31.
  function automatic logic [33:0] tag(int dest, int src0, int src1, bit mem_base, bit store, bit root, int miss);
    tag = '0;
    if (dest >= 0)
      tag[6:0] = {1'b1, 6'(dest)};
    if (src0 >= 0)
      tag[13:7] = {1'b1, 6'(src0)};
    if (src1 >= 0)
      tag[20:14] = {1'b1, 6'(src1)};
    tag[28] = mem_base;
    tag[29] = store;
    tag[30] = root;
    tag[33:31] = 3'(miss);
  endfunction

  task automatic core_idle();
    drain_valid = '0;
    drain_thread = '0;
    drain_tag0 = '0;
    drain_tag1 = '0;
    replay_miss_valid = 1'b0;
    replay_miss_thread = '0;
    replay_miss_pos = '0;
    replay_miss_id = '0;
    fill_valid = 1'b0;
    fill_thread = '0;
    fill_miss = '0;
    fill_data = '0;
    stchk_valid = 1'b0;
    stchk_thread = '0;
    stchk_age = '0;
    stchk_addr = '0;
    stchk_mask = '0;
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
  endtask

  // A pair is sent only while its thread is ready, and waits otherwise
  task automatic drain(int thread, logic [1:0] lanes, logic [33:0] tag0, logic [33:0] tag1);
    core_step();
    while (!drain_ready[thread]) begin
      core_idle();
      core_step();
    end
    drain_valid = lanes;
    drain_thread = 2'(thread);
    drain_tag0 = tag0;
    drain_tag1 = tag1;
  endtask

  task automatic check_load(int thread, int age, logic [39:0] address);
    core_step();
    core_idle();
    stchk_valid = 1'b1;
    stchk_thread = 2'(thread);
    stchk_age = position_t'(age);
    stchk_addr = address;
    stchk_mask = 8'hFF;
  endtask

  task automatic fill(int thread, int miss, logic [63:0] data);
    core_step();
    core_idle();
    while (!fill_ready)
      core_step();
    fill_valid = 1'b1;
    fill_thread = 2'(thread);
    fill_miss = 3'(miss);
    fill_data = data;
  endtask

  // Entries follow their tags by three cycles, whatever the verdict
  logic [127:0] entry_line [4][2];
  always @(posedge core_clk) begin
    for (int stage = 3; stage > 0; stage--)
      entry_line[stage] <= entry_line[stage - 1];
    entry_line[0][0] <= {drain_tag0, 30'h0, 64'hA5A5_0000_0000_0000 + drain_tag0};
    entry_line[0][1] <= {drain_tag1, 30'h0, 64'h5A5A_0000_0000_0000 + drain_tag1};
  end
  always @(entry_line[2][0], entry_line[2][1]) begin
    drain_entry0 = entry_line[2][0];
    drain_entry1 = entry_line[2][1];
  end

  // Issue takes every replayed pair and retires it two cycles later
  logic [1:0] retire_line [2];
  logic [1:0] retire_thread_line [2];
  always @(posedge core_clk) begin
    if (!checking) begin
      retire_line[0] <= '0;
      retire_line[1] <= '0;
    end else begin
      retire_line[0] <= replay_ready ? replay_valid : 2'b00;
      retire_thread_line[0] <= replay_thread;
      retire_line[1] <= retire_line[0];
      retire_thread_line[1] <= retire_thread_line[0];
    end
  end
  always @(retire_line[1], retire_thread_line[1]) begin
    replay_retire_valid = retire_line[1];
    replay_retire_thread = retire_thread_line[1];
  end

  // --------------------------------------------------------------------------
  // Fabric-side traffic
  // --------------------------------------------------------------------------

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
  endtask

  // One word transfer, address phase then data phase
  task automatic ahb(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #(FAB_PERIOD / 4.0);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(posedge fab_clk);
      #(FAB_PERIOD / 4.0);
    end while (!ahb_hreadyout);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(posedge fab_clk);
      #(FAB_PERIOD / 4.0);
    end while (!ahb_hreadyout);
    if (address == 12'h000 && !write)
      id_word = ahb_hrdata;
    transfers++;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    #(3 * FAB_PERIOD);

    // Both resets asserted, all inputs idle
    core_idle();
    ahb_idle();
    replay_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = (skipped == "core") ? 1'b1 : 1'b0;
    fab_rst_n = (skipped == "fabric") ? 1'b1 : 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES)
      core_step();

    // A root and two dependent entries of thread 0, a store among them
    fork
      begin
        drain(0, 2'b01, tag(1, 2, -1, 1, 0, 1, 0), '0);
        drain(0, 2'b11, tag(-1, 1, 5, 1, 1, 0, 0), tag(6, 1, -1, 0, 0, 0, 0));
        core_step();
        core_idle();
        repeat (6)
          core_step();
        check_load(0, 3, 40'h12_3456_7800);
        check_load(1, 0, 40'h00_0000_0040);
        core_step();
        core_idle();
        repeat (10)
          core_step();
        fill(0, 0, 64'h0123_4567_89AB_CDEF);
        core_step();
        core_idle();
      end
      begin
        ahb(0, 12'h000, '0);
        ahb(1, 12'h004, 32'h0000_20F0);
        ahb(0, 12'h008, '0);
        ahb(0, 12'h040, '0);
        ahb(0, 12'h048, '0);
        ahb_idle();
      end
    join

    repeat (BUSY_CYCLES)
      core_step();

    $display("traffic: %0d lanes deferred, %0d entries replayed, %0d check responses, %0d bus transfers, ID %h",
             deferred, replayed, responses, transfers, id_word);
    if (core_faults + fab_faults > 0)
      $error("RESET X FAIL: %0d core and %0d fabric cycles with an unknown control output", core_faults, fab_faults);
    else
      $display("RESET X PASS: control outputs known for %0d core cycles after reset", IDLE_CYCLES + BUSY_CYCLES);
    $finish;
  end

endmodule
