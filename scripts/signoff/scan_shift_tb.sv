// ============================================================================
// scan_shift_tb.sv: shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 128;

  // --------------------------------------------------------------------------
  // Block and its functional inputs at rest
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
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic [1:0]   drain_valid = '0;
  logic [1:0]   drain_thread = '0;
  logic [33:0]  drain_tag0 = '0;
  logic [33:0]  drain_tag1 = '0;
  logic [127:0] drain_entry0 = '0;
  logic [127:0] drain_entry1 = '0;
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
  logic         replay_ready = 1'b0;
  logic [1:0]   replay_retire_valid = '0;
  logic [1:0]   replay_retire_thread = '0;
  logic         replay_miss_valid = 1'b0;
  logic [1:0]   replay_miss_thread = '0;
  position_t    replay_miss_pos = '0;
  logic [2:0]   replay_miss_id = '0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_thread = '0;
  logic [2:0]   fill_miss = '0;
  logic [63:0]  fill_data = '0;
  logic         fill_ready;
  logic         stchk_valid = 1'b0;
  logic [1:0]   stchk_thread = '0;
  position_t    stchk_age = '0;
  logic [39:0]  stchk_addr = '0;
  logic [7:0]   stchk_mask = '0;
  logic         stchk_ready;
  logic         stchk_rsp_valid;
  logic         stchk_rsp_hit;
  logic         stchk_rsp_fwd;
  logic [63:0]  stchk_rsp_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

`ifdef DQ_DEEP
  wakefield_dq_deep dut (.*);
`else
  wakefield_dq dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Chains as traced in the netlist
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "chain %0d has no traced length", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks run in phase at 100 MHz. Inputs change and outputs are
  // sampled at the falling edge, so the bit driven before rising edge n
  // leaves a chain of L flops at the falling edge after rising edge n+L-1.
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) fab_clk = ~fab_clk;

  logic [15:0] pattern [CHAINS];
  logic        sent [CHAINS][$];
  logic        seen [CHAINS][$];

  initial begin
    int cycles;
    #1;
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);

    repeat (cycles) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(scan_in[chain]);
      end
    end
    check(cycles);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // Every bit seen from the traced length on must be the bit sent that
  // many cycles before, inverted as the chain inverts, and never unknown.
  // A failing chain is searched for the delay at which it does match.
  function automatic int mismatches(int chain, int delay, int cycles, output int unknown);
    int count = 0;
    unknown = 0;
    for (int n = delay; n < cycles; n++) begin
      if ($isunknown(seen[chain][n]))
        unknown++;
      if (seen[chain][n] !== (sent[chain][n - delay] ^ inverted[chain][0]))
        count++;
    end
    return count;
  endfunction

  task automatic check(int cycles);
    int failed = 0;
    int flops = 0;
    string lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int errors = mismatches(chain, length[chain], cycles, unknown);
      flops += length[chain];
      lengths = {lengths, $sformatf(" %0d", length[chain])};
      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", cycles - length[chain]);
      end else begin
        int found = -1;
        for (int delay = 1; delay < cycles - EXTRA / 2 && found < 0; delay++) begin
          int ignored;
          if (mismatches(chain, delay, cycles, ignored) == 0)
            found = delay;
        end
        $display("FAIL chain %0d: %0d flops traced, %0d of %0d bits wrong, %0d unknown, %s", chain,
                 length[chain], errors, cycles - length[chain], unknown,
                 found < 0 ? "no delay matches" : $sformatf("matches at %0d cycles", found));
        failed++;
      end
    end
    if (failed > 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains of%s flops, %0d in all, each shifted %0d cycles", CHAINS, lengths, flops, cycles);
  endtask

endmodule
