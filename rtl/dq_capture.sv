// ============================================================================
// dq_capture.sv: drain registers, slice positions and entry capture
// ============================================================================

module dq_capture
  import dq_pkg::*;
#(
  parameter  int SLICE_ENTRIES = 256,
  localparam int POS_BITS      = $clog2(SLICE_ENTRIES) + 1,
  localparam int ROW_BITS      = $clog2(SLICE_ENTRIES / 2)
) (
  input  logic                                 clk,
  input  logic                                 verdict_clk,
  input  logic                                 rst_n,
  input  logic                                 assertion_enable,
  output logic                                 verdict_gate_enable,

  input  logic [1:0]                           drain_valid,
  input  logic [1:0]                           drain_thread,
  input  logic [TAG_BITS-1:0]                  drain_tag0,
  input  logic [TAG_BITS-1:0]                  drain_tag1,
  input  logic [ENTRY_BITS-1:0]                drain_entry0,
  input  logic [ENTRY_BITS-1:0]                drain_entry1,
  output logic [THREADS-1:0]                   drain_ready,
  output logic                                 drain_verdict_valid,
  output logic [1:0]                           drain_defer,
  output logic [1:0]                           drain_hold,
  output logic [5:0]                           drain_poison,
  output logic [2*POS_BITS-1:0]                drain_age,

  input  logic [1:0]                           replay_retire_valid,
  input  logic [1:0]                           replay_retire_thread,

  input  logic [THREADS-1:0]                   cfg_thread_enable,
  input  logic                                 queue_room,
  input  logic [THREADS-1:0]                   fill_guard,

  output logic [1:0]                           lane_valid,
  output logic [1:0]                           lane_thread,
  output drain_tag_t                           lane_tag0,
  output drain_tag_t                           lane_tag1,
  output logic [POS_BITS-1:0]                  lane_tail,
  output logic                                 room_one,
  output logic                                 room_two,
  output logic                                 space_one,
  output logic                                 space_two,
  input  logic [1:0]                           defer,
  input  logic [1:0]                           hold,
  input  logic [5:0]                           poison,
  input  logic [STORE_INDEX-1:0]               cam_index0,
  input  logic [STORE_INDEX-1:0]               cam_index1,

  output logic [1:0]                           retire_valid,
  output logic [1:0]                           retire_thread,
  output logic [POS_BITS-1:0]                  retire_pos,
  output logic [THREADS-1:0][POS_BITS-1:0]     head,
  output logic [THREADS-1:0][POS_BITS-1:0]     written_tail,

  output logic [1:0]                           write_thread,
  output logic                                 write_even,
  output logic                                 write_odd,
  output logic [ROW_BITS-1:0]                  write_even_row,
  output logic [ROW_BITS-1:0]                  write_odd_row,
  output logic [ENTRY_BITS-1:0]                write_even_data,
  output logic [ENTRY_BITS-1:0]                write_odd_data,

  output logic [1:0]                           commit_store,
  output logic [1:0][STORE_INDEX-1:0]          commit_index,
  output logic [1:0]                           commit_addr_known,
  output logic [1:0]                           commit_data_known,
  output logic [1:0][ENTRY_BITS-1:0]           commit_entry,

  output logic [1:0]                           verdict_thread,
  output logic [1:0]                           verdict_defer,
  output logic [1:0]                           verdict_hold,
  output logic [1:0][POS_BITS-1:0]             verdict_pos,
  output logic [1:0]                           verdict_root,
  output logic [1:0]                           verdict_store,
  output logic [1:0][2:0]                      verdict_miss,
  output logic [1:0][STORE_INDEX-1:0]          verdict_index
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [THREADS-1:0]          ready_q;
  logic [1:0]                  in_valid;
  logic [1:0]                  in_thread;
  logic [TAG_BITS-1:0]         in_tag0;
  logic [TAG_BITS-1:0]         in_tag1;

  // Slice occupancy runs from 0 to SLICE_ENTRIES
  localparam int USED_BITS = $clog2(SLICE_ENTRIES + 1);

  logic [THREADS-1:0][POS_BITS-1:0]  tail_q;
  logic [THREADS-1:0][POS_BITS-1:0]  head_q;
  logic [THREADS-1:0][POS_BITS-1:0]  wtail_q;
  logic [THREADS-1:0][USED_BITS-1:0] used_q;
  logic [USED_BITS-1:0]              used_now;
  logic [POS_BITS-1:0]               lane_pos0;
  logic [POS_BITS-1:0]               lane_pos1;

  logic [1:0]                  retire_valid_q;
  logic [1:0]                  retire_thread_q;

  logic [1:0]                  retired;
  logic [1:0]                  written;
  logic [1:0]                  addr_known;
  logic [1:0]                  data_known;

  // verdict stage, cycle D+2
  logic                        v2_valid;
  logic [1:0]                  v2_defer;
  logic [1:0]                  v2_hold;
  logic [5:0]                  v2_poison;
  logic [1:0][POS_BITS-1:0]    v2_age;
  logic [1:0]                  v2_thread;
  logic [1:0]                  v2_store;
  logic [1:0]                  v2_root;
  logic [1:0][2:0]             v2_miss;
  logic [1:0][STORE_INDEX-1:0] v2_index;
  logic [1:0]                  v2_addr_known;
  logic [1:0]                  v2_data_known;

  // entry stage, cycle D+3
  logic [1:0]                  v3_lane;
  logic [1:0]                  v3_thread;
  logic [1:0][POS_BITS-1:0]    v3_pos;
  logic [1:0]                  v3_store;
  logic [1:0][STORE_INDEX-1:0] v3_index;
  logic [1:0]                  v3_addr_known;
  logic [1:0]                  v3_data_known;

  // write stage, cycle D+4
  logic [1:0]                  v4_lane;
  logic [1:0]                  v4_thread;
  logic [1:0][POS_BITS-1:0]    v4_pos;
  logic [1:0]                  v4_store;
  logic [1:0][STORE_INDEX-1:0] v4_index;
  logic [1:0]                  v4_addr_known;
  logic [1:0]                  v4_data_known;
  logic [1:0][ENTRY_BITS-1:0]  entry_q;

  logic                        even_from_lane0;
  logic                        odd_from_lane0;

  // input buses behind their isolation gates
  logic [1:0]                  drain_thread_iso;
  logic [TAG_BITS-1:0]         drain_tag0_iso;
  logic [TAG_BITS-1:0]         drain_tag1_iso;
  logic [ENTRY_BITS-1:0]       drain_entry0_iso;
  logic [ENTRY_BITS-1:0]       drain_entry1_iso;
  logic [1:0]                  retire_thread_iso;

  // ==========================================================================
  // Input isolation
  // ==========================================================================

  // Each bus is gated with the enable of the register that takes it
  dq_isolate #(.WIDTH(2 + 2 * TAG_BITS)) u_iso_tag (
    .data     ({drain_thread, drain_tag1, drain_tag0}),
    .enable   (|drain_valid),
    .isolated ({drain_thread_iso, drain_tag1_iso, drain_tag0_iso})
  );

  dq_isolate #(.WIDTH(ENTRY_BITS)) u_iso_entry0 (
    .data     (drain_entry0),
    .enable   (v3_lane[0]),
    .isolated (drain_entry0_iso)
  );

  dq_isolate #(.WIDTH(ENTRY_BITS)) u_iso_entry1 (
    .data     (drain_entry1),
    .enable   (v3_lane[1]),
    .isolated (drain_entry1_iso)
  );

  dq_isolate #(.WIDTH(2)) u_iso_retire (
    .data     (replay_retire_thread),
    .enable   (|replay_retire_valid),
    .isolated (retire_thread_iso)
  );

  // ==========================================================================
  // Drain input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 2'b00;
    end else begin
      in_valid <= drain_valid & {2{ready_q[drain_thread_iso]}};
    end
  end

  always_ff @(posedge clk) begin
    if (|drain_valid) begin
      in_thread <= drain_thread_iso;
      in_tag0   <= drain_tag0_iso;
      in_tag1   <= drain_tag1_iso;
    end
  end

  assign lane_valid  = in_valid;
  assign lane_thread = in_thread;
  assign lane_tag0   = drain_tag_t'(in_tag0);
  assign lane_tag1   = drain_tag_t'(in_tag1);

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The registered ready runs through reset and is masked by the
  // synchronized reset, so that it falls and rises with the reset itself.
  always_ff @(posedge clk) begin
    ready_q <= cfg_thread_enable & {THREADS{queue_room}} & ~fill_guard;
  end

  assign drain_ready = ready_q & {THREADS{rst_n}};

  // ==========================================================================
  // Bank occupancy of the deciding thread
  // ==========================================================================

  assign used_now  = used_q[in_thread];
  assign room_one  = used_now <= USED_BITS'(SLICE_ENTRIES - ROOT_RESERVE - 1);
  assign room_two  = used_now <= USED_BITS'(SLICE_ENTRIES - ROOT_RESERVE - 2);
  assign space_one = used_now <= USED_BITS'(SLICE_ENTRIES - 1);
  assign space_two = used_now <= USED_BITS'(SLICE_ENTRIES - 2);

  assign lane_pos0 = tail_q[in_thread];
  assign lane_pos1 = defer[0] ? lane_pos0 + POS_BITS'(1) : lane_pos0;
  assign lane_tail = lane_pos0;

  // ==========================================================================
  // Retire input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 2'b00;
    end else begin
      retire_valid_q <= replay_retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|replay_retire_valid) begin
      retire_thread_q <= retire_thread_iso;
    end
  end

  assign retire_valid  = retire_valid_q;
  assign retire_thread = retire_thread_q;
  assign retire_pos    = head_q[retire_thread_q];

  // ==========================================================================
  // Positions
  // ==========================================================================

  assign retired   = {1'b0, retire_valid_q[0]} + {1'b0, retire_valid_q[1]};
  assign written   = {1'b0, v4_lane[0]} + {1'b0, v4_lane[1]};

  // The allocation count arrives last, so both sums are formed ahead of it.
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic                 decide_here;
    logic [1:0]           retired_here;
    logic [1:0]           written_here;
    logic [POS_BITS-1:0]  tail_one;
    logic [POS_BITS-1:0]  tail_two;
    logic [USED_BITS-1:0] used_base;
    logic [USED_BITS-1:0] used_one;
    logic [USED_BITS-1:0] used_two;

    assign decide_here  = in_thread == t;
    assign retired_here = (retire_thread_q == t) ? retired : 2'd0;
    assign written_here = (v4_thread == t) ? written : 2'd0;

    assign tail_one  = tail_q[t] + POS_BITS'(1);
    assign tail_two  = tail_q[t] + POS_BITS'(2);
    assign used_base = used_q[t] - {(USED_BITS - 2)'(0), retired_here};
    assign used_one  = used_base + USED_BITS'(1);
    assign used_two  = used_base + USED_BITS'(2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[t]  <= '0;
        head_q[t]  <= '0;
        wtail_q[t] <= '0;
        used_q[t]  <= '0;
      end else begin
        head_q[t]  <= head_q[t] + {(POS_BITS - 2)'(0), retired_here};
        wtail_q[t] <= wtail_q[t] + {(POS_BITS - 2)'(0), written_here};
        if (decide_here && (defer == 2'b11)) begin
          tail_q[t] <= tail_two;
          used_q[t] <= used_two;
        end else if (decide_here && (defer != 2'b00)) begin
          tail_q[t] <= tail_one;
          used_q[t] <= used_one;
        end else begin
          used_q[t] <= used_base;
        end
      end
    end
  end

  assign head         = head_q;
  assign written_tail = wtail_q;

  // ==========================================================================
  // Verdict stage
  // ==========================================================================

  assign verdict_gate_enable = (|in_valid) | v2_valid | (|v3_lane) | (|v4_lane) | ~rst_n;

  // A store's address is known when src0 was ready, its data when src1 was.
  assign addr_known[0] = ~poison[0];
  assign addr_known[1] = ~poison[3];
  assign data_known[0] = lane_tag0.src1_valid & ~poison[1];
  assign data_known[1] = lane_tag1.src1_valid & ~poison[4];

  always_ff @(posedge verdict_clk) begin
    if (!rst_n) begin
      v2_valid  <= 1'b0;
      v2_defer  <= 2'b00;
      v2_hold   <= 2'b00;
      v2_poison <= '0;
      v2_age    <= '0;
    end else begin
      v2_valid  <= |in_valid;
      v2_defer  <= defer;
      v2_hold   <= hold;
      v2_poison <= poison;
      v2_age[0] <= in_valid[0] ? lane_pos0 : '0;
      v2_age[1] <= in_valid[1] ? lane_pos1 : '0;
    end
  end

  always_ff @(posedge verdict_clk) begin
    v2_thread     <= in_thread;
    v2_store[0]   <= lane_tag0.store;
    v2_store[1]   <= lane_tag1.store;
    v2_root[0]    <= lane_tag0.root;
    v2_root[1]    <= lane_tag1.root;
    v2_miss[0]    <= lane_tag0.miss;
    v2_miss[1]    <= lane_tag1.miss;
    v2_index[0]   <= cam_index0;
    v2_index[1]   <= cam_index1;
    v2_addr_known <= addr_known;
    v2_data_known <= data_known;
  end

  assign drain_verdict_valid = v2_valid & rst_n;
  assign drain_defer         = v2_defer;
  assign drain_hold          = v2_hold;
  assign drain_poison        = v2_poison;
  assign drain_age           = {v2_age[1], v2_age[0]};

  assign verdict_thread = v2_thread;
  assign verdict_defer  = v2_defer & {2{v2_valid}};
  assign verdict_hold   = v2_hold & {2{v2_valid}};
  assign verdict_pos    = v2_age;
  assign verdict_root   = v2_root;
  assign verdict_store  = v2_store;
  assign verdict_miss   = v2_miss;
  assign verdict_index  = v2_index;

  // ==========================================================================
  // Entry stage
  // ==========================================================================

  always_ff @(posedge verdict_clk) begin
    if (!rst_n) begin
      v3_lane <= 2'b00;
    end else begin
      v3_lane <= v2_defer;
    end
  end

  always_ff @(posedge verdict_clk) begin
    v3_thread     <= v2_thread;
    v3_pos        <= v2_age;
    v3_store      <= v2_store;
    v3_index      <= v2_index;
    v3_addr_known <= v2_addr_known;
    v3_data_known <= v2_data_known;
  end

  // Entries arrive three cycles after their tags, whatever the ports carry
  // in that cycle.
  always_ff @(posedge verdict_clk) begin
    if (v3_lane[0]) begin
      entry_q[0] <= drain_entry0_iso;
    end
    if (v3_lane[1]) begin
      entry_q[1] <= drain_entry1_iso;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge verdict_clk) begin
    if (!rst_n) begin
      v4_lane <= 2'b00;
    end else begin
      v4_lane <= v3_lane;
    end
  end

  always_ff @(posedge verdict_clk) begin
    v4_thread     <= v3_thread;
    v4_pos        <= v3_pos;
    v4_store      <= v3_store;
    v4_index      <= v3_index;
    v4_addr_known <= v3_addr_known;
    v4_data_known <= v3_data_known;
  end

  assign even_from_lane0 = v4_lane[0] & ~v4_pos[0][0];
  assign odd_from_lane0  = v4_lane[0] & v4_pos[0][0];

  assign write_thread    = v4_thread;
  assign write_even      = even_from_lane0 | (v4_lane[1] & ~v4_pos[1][0]);
  assign write_odd       = odd_from_lane0 | (v4_lane[1] & v4_pos[1][0]);
  assign write_even_row  = even_from_lane0 ? v4_pos[0][ROW_BITS:1] : v4_pos[1][ROW_BITS:1];
  assign write_odd_row   = odd_from_lane0 ? v4_pos[0][ROW_BITS:1] : v4_pos[1][ROW_BITS:1];
  assign write_even_data = even_from_lane0 ? entry_q[0] : entry_q[1];
  assign write_odd_data  = odd_from_lane0 ? entry_q[0] : entry_q[1];

  assign commit_store      = v4_lane & v4_store;
  assign commit_index      = v4_index;
  assign commit_addr_known = v4_addr_known;
  assign commit_data_known = v4_data_known;
  assign commit_entry      = entry_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && assertion_enable) begin
      assert (drain_valid[0] || !drain_valid[1])
        else $error("drain lane 1 valid without lane 0");
      assert (replay_retire_valid[0] || !replay_retire_valid[1])
        else $error("retire bit 1 without bit 0");
      assert (!lane_valid[0] || !lane_tag0.mem_base || !lane_tag0.src2_valid)
        else $error("lane 0 memory access with a second address register");
      assert (!lane_valid[1] || !lane_tag1.mem_base || !lane_tag1.src2_valid)
        else $error("lane 1 memory access with a second address register");
      assert (!v4_lane[1] || !v4_lane[0] || (v4_pos[1] == v4_pos[0] + POS_BITS'(1)))
        else $error("deferred pair not at adjacent positions");
      for (int t = 0; t < THREADS; t++) begin
        assert (used_q[t] <= USED_BITS'(SLICE_ENTRIES))
          else $error("bank %0d over-allocated", t);
      end
    end
  end

endmodule
