// ============================================================================
// dq_tracker.sv: register poison tracking and drain decision
// ============================================================================

module dq_tracker
  import dq_pkg::*;
#(
  parameter  int SLICE_ENTRIES = 256,
  localparam int POS_BITS      = $clog2(SLICE_ENTRIES) + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              verdict_clk,
  input  logic [THREADS-1:0]                thread_clk,
  output logic [THREADS-1:0]                thread_gate_enable,

  input  logic [1:0]                        lane_valid,
  input  logic [1:0]                        lane_thread,
  input  drain_tag_t                        lane_tag0,
  input  drain_tag_t                        lane_tag1,
  input  logic [POS_BITS-1:0]               tail,
  input  logic                              room_one,
  input  logic                              room_two,
  input  logic                              space_one,
  input  logic                              space_two,
  input  logic [THREADS-1:0][MISS_IDS-1:0]  miss_busy,
  input  logic                              cam_free_one,
  input  logic                              cam_free_two,

  input  logic [1:0]                        retire_valid,
  input  logic [1:0]                        retire_thread,
  input  logic [POS_BITS-1:0]               retire_pos,

  output logic [1:0]                        defer,
  output logic [1:0]                        hold,
  output logic [5:0]                        poison
);

  logic [THREADS-1:0][REGS-1:0]  poison_q;

  logic [1:0]           decided_defer;
  logic [1:0]           decided_hold;
  logic [THREADS-1:0]   held_last;
  logic [THREADS-1:0]   held_before;
  logic                 shadow;

  logic [REGS-1:0]      poison_now;
  logic [MISS_IDS-1:0]  miss_now;

  logic [2:0]           poisoned0;
  logic                 dest_poisoned0;
  logic                 want0;
  logic                 many_ready0;
  logic                 blocked0;

  logic [1:0][2:0]      poisoned1_case;
  logic [1:0]           want1_case;
  logic [1:0]           blocked1_case;
  logic [2:0]           poisoned1;
  logic                 want1;
  logic                 blocked1;

  logic [POS_BITS-1:0]  pos0;
  logic [POS_BITS-1:0]  pos1;
  logic [POS_BITS-1:0]  retire_next;

  logic [1:0][REGS-1:0]     touch_now;
  logic [1:0][REGS-1:0]     touch_late;
  logic [1:0]               late_defer;
  logic [1:0]               late_thread;
  logic [1:0][POS_BITS-1:0] late_pos;
  logic [1:0][6:0]          late_dest;
  logic [1:0][17:0]         late_src;
  logic [5:0]               late_poisoned;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  assign poison_now = poison_q[lane_thread];
  assign miss_now   = miss_busy[lane_thread];

  // ==========================================================================
  // Lane 0
  // ==========================================================================

  assign poisoned0[0]   = lane_tag0.src0_valid & poison_now[lane_tag0.src0];
  assign poisoned0[1]   = lane_tag0.src1_valid & poison_now[lane_tag0.src1];
  assign poisoned0[2]   = lane_tag0.src2_valid & poison_now[lane_tag0.src2];
  assign dest_poisoned0 = lane_tag0.dest_valid & poison_now[lane_tag0.dest];

  assign want0 = lane_tag0.root | lane_tag0.store | (|poisoned0) | dest_poisoned0;

  assign many_ready0 = more_than_one({lane_tag0.src2_valid, lane_tag0.src1_valid, lane_tag0.src0_valid},
                                     lane_tag0.mem_base, poisoned0);

  assign blocked0 = many_ready0
                  | (~lane_tag0.root & ~room_one)
                  | (lane_tag0.root & (miss_now[lane_tag0.miss] | ~space_one))
                  | (lane_tag0.store & ~cam_free_one);

  assign decided_defer[0] = lane_valid[0] & want0 & ~blocked0;
  assign decided_hold[0]  = lane_valid[0] & want0 & blocked0;
  assign defer[0]         = decided_defer[0] & ~shadow;
  assign hold[0]          = lane_valid[0] & (decided_hold[0] | shadow);

  // ==========================================================================
  // Lane 1
  // ==========================================================================

  // Lane 1 is worked out for both outcomes of lane 0 and chosen at the end,
  // to keep lane 0's decision off the start of lane 1's. A deferred lane 0
  // poisons its destination for lane 1 and takes its resources.
  for (genvar c = 0; c < 2; c++) begin : g_case
    logic       writes;
    logic [2:0] poisoned;
    logic       dest_poisoned;
    logic       many_ready;
    logic       room;
    logic       space;
    logic       cam;
    logic       miss;

    assign writes = (c == 1) & lane_tag0.dest_valid;

    assign poisoned[0] = lane_tag1.src0_valid
                       & (poison_now[lane_tag1.src0] | (writes & (lane_tag0.dest == lane_tag1.src0)));
    assign poisoned[1] = lane_tag1.src1_valid
                       & (poison_now[lane_tag1.src1] | (writes & (lane_tag0.dest == lane_tag1.src1)));
    assign poisoned[2] = lane_tag1.src2_valid
                       & (poison_now[lane_tag1.src2] | (writes & (lane_tag0.dest == lane_tag1.src2)));
    assign dest_poisoned = lane_tag1.dest_valid
                         & (poison_now[lane_tag1.dest] | (writes & (lane_tag0.dest == lane_tag1.dest)));

    assign many_ready = more_than_one({lane_tag1.src2_valid, lane_tag1.src1_valid, lane_tag1.src0_valid},
                                      lane_tag1.mem_base, poisoned);

    assign room  = (c == 1) ? room_two : room_one;
    assign space = (c == 1) ? space_two : space_one;
    assign cam   = ((c == 1) & lane_tag0.store) ? cam_free_two : cam_free_one;
    assign miss  = miss_now[lane_tag1.miss]
                 | ((c == 1) & lane_tag0.root & (lane_tag0.miss == lane_tag1.miss));

    assign poisoned1_case[c] = poisoned;
    assign want1_case[c]     = lane_tag1.root | lane_tag1.store | (|poisoned) | dest_poisoned;
    assign blocked1_case[c]  = many_ready
                             | (~lane_tag1.root & ~room)
                             | (lane_tag1.root & (miss | ~space))
                             | (lane_tag1.store & ~cam);
  end

  assign poisoned1 = defer[0] ? poisoned1_case[1] : poisoned1_case[0];
  assign want1     = defer[0] ? want1_case[1] : want1_case[0];
  assign blocked1  = defer[0] ? blocked1_case[1] : blocked1_case[0];

  assign decided_defer[1] = lane_valid[1] & ~decided_hold[0] & want1 & ~blocked1;
  assign decided_hold[1]  = lane_valid[1] & (decided_hold[0] | (want1 & blocked1));
  assign defer[1]         = decided_defer[1] & ~shadow;
  assign hold[1]          = lane_valid[1] & (decided_hold[1] | shadow);

  // ==========================================================================
  // Hold shadow
  // ==========================================================================

  // Issue sees a hold two cycles after its drain and has sent two more
  // cycles of the thread by then. Those younger lanes are held as well, so
  // that nothing behind a held instruction enters the slice before it. A
  // drain inside the shadow does not extend it, whatever held it, because
  // issue cancels it anyway and resends the held instruction at D+3.
  assign shadow = held_last[lane_thread] | held_before[lane_thread];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last   <= '0;
      held_before <= '0;
    end else begin
      held_before <= held_last;
      for (int t = 0; t < THREADS; t++) begin
        held_last[t] <= (|decided_hold) & ~shadow & (lane_thread == 2'(t));
      end
    end
  end

  assign poison = {poisoned1 & {3{lane_valid[1]}}, poisoned0 & {3{lane_valid[0]}}};

  // ==========================================================================
  // Tracker update
  // ==========================================================================

  // Poison is set in the decision cycle, so that the next decision sees it.
  // The indices follow one cycle later from the registered decision, which
  // still keeps them ahead of any retire of the new entries.
  assign pos0        = tail;
  assign pos1        = defer[0] ? tail + POS_BITS'(1) : tail;
  assign retire_next = retire_pos + POS_BITS'(1);

  assign touch_now[0] = {REGS{defer[0]}} & touched(lane_tag0.dest, lane_tag0.dest_valid, lane_tag0.src0,
                                                   lane_tag0.src1, lane_tag0.src2, poisoned0);
  assign touch_now[1] = {REGS{defer[1]}} & touched(lane_tag1.dest, lane_tag1.dest_valid, lane_tag1.src0,
                                                   lane_tag1.src1, lane_tag1.src2, poisoned1);

  always_ff @(posedge verdict_clk) begin
    late_defer    <= defer;
    late_thread   <= lane_thread;
    late_pos[0]   <= pos0;
    late_pos[1]   <= pos1;
    late_dest[0]  <= {lane_tag0.dest_valid, lane_tag0.dest};
    late_dest[1]  <= {lane_tag1.dest_valid, lane_tag1.dest};
    late_src[0]   <= {lane_tag0.src2, lane_tag0.src1, lane_tag0.src0};
    late_src[1]   <= {lane_tag1.src2, lane_tag1.src1, lane_tag1.src0};
    late_poisoned <= {poisoned1, poisoned0};
  end

  for (genvar l = 0; l < 2; l++) begin : g_late
    assign touch_late[l] = {REGS{late_defer[l]}}
                         & touched(late_dest[l][5:0], late_dest[l][6], late_src[l][5:0],
                                   late_src[l][11:6], late_src[l][17:12], late_poisoned[3*l +: 3]);
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                          decide_here;
    logic                          late_here;
    logic                          retire_here;
    logic [REGS-1:0]               poison_here;
    logic [REGS-1:0][POS_BITS-1:0] index_here;

    assign decide_here = (|lane_valid) & (lane_thread == t);
    assign late_here   = (|late_defer) & (late_thread == t);
    assign retire_here = retire_valid[0] & (retire_thread == t);

    assign thread_gate_enable[t] = decide_here | late_here | retire_here | ~rst_n;
    assign poison_q[t]           = poison_here;

    for (genvar r = 0; r < REGS; r++) begin : g_reg
      logic keep;
      logic clear;

      // A new writer or reader in the same cycle as a clear wins, because
      // the new entry has not completed yet.
      assign keep  = (decide_here & (touch_now[0][r] | touch_now[1][r]))
                   | (late_here & (touch_late[0][r] | touch_late[1][r]));
      assign clear = retire_here
                   & ((index_here[r] == retire_pos) | (retire_valid[1] & (index_here[r] == retire_next)));

      always_ff @(posedge thread_clk[t]) begin
        if (!rst_n) begin
          poison_here[r] <= 1'b0;
        end else if (keep) begin
          poison_here[r] <= 1'b1;
        end else if (clear) begin
          poison_here[r] <= 1'b0;
        end
      end

      // The index loads only with the thread's gate open, so it takes the
      // core clock and a gate of its own from synthesis, not one behind the
      // thread's gate.
      always_ff @(posedge clk) begin
        if (late_here && touch_late[1][r]) begin
          index_here[r] <= late_pos[1];
        end else if (late_here && touch_late[0][r]) begin
          index_here[r] <= late_pos[0];
        end
      end
    end
  end

  // ==========================================================================
  // Registers named by a lane
  // ==========================================================================

  function automatic logic [REGS-1:0] touched(input logic [5:0] dest, input logic dest_valid,
                                              input logic [5:0] src0, input logic [5:0] src1,
                                              input logic [5:0] src2, input logic [2:0] poisoned);
    logic [REGS-1:0] named;
    named = '0;
    for (int r = 0; r < REGS; r++) begin
      named[r] = (dest_valid & (dest == 6'(r)))
               | (poisoned[0] & (src0 == 6'(r)))
               | (poisoned[1] & (src1 == 6'(r)))
               | (poisoned[2] & (src2 == 6'(r)));
    end
    return named;
  endfunction

  // ==========================================================================
  // Ready source count
  // ==========================================================================

  // src0 is not carried when it is folded into an address.
  function automatic logic more_than_one(input logic [2:0] read, input logic mem_base,
                                         input logic [2:0] poisoned);
    logic [2:0] ready;
    ready    = read & ~poisoned;
    ready[0] = ready[0] & ~mem_base;
    return (ready[0] & ready[1]) | (ready[0] & ready[2]) | (ready[1] & ready[2]);
  endfunction

endmodule
