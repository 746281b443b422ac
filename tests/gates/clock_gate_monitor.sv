// ============================================================================
// clock_gate_monitor.sv: open and closed edges of every clock gate
// ============================================================================

`timescale 1ns/1ps

package clock_gate_tally;

  int unsigned     gates_seen;
  int unsigned     gates_closed;
  longint unsigned open_edges;
  longint unsigned closed_edges;
  longint unsigned unknown_edges;

endpackage

module clock_gate_monitor (
  input logic CLK,
  input logic GCLK,
  input logic core_rst_n,
  input logic fab_rst_n
);

  import clock_gate_tally::*;

  longint unsigned open_count;
  longint unsigned closed_count;
  longint unsigned unknown_count;

  initial gates_seen++;

  // The gated clock is sampled in the step before the falling edge, where
  // it equals the enable that the cell's latch took at the rising edge.
  // Both resets must be released, since every gate is open in reset.
  always @(negedge CLK) begin
    if ($sampled(core_rst_n) === 1'b1 && $sampled(fab_rst_n) === 1'b1) begin
      case ($sampled(GCLK))
        1'b1: begin
          open_count++;
          open_edges++;
        end
        1'b0: begin
          if (closed_count == 0)
            gates_closed++;
          closed_count++;
          closed_edges++;
        end
        default: begin
          unknown_count++;
          unknown_edges++;
        end
      endcase
    end
  end

  // The gate is named by the path of its cell, without this instance
  final begin
    string gate;
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 9);
    if (closed_count == 0)
      $error("GATE NEVER CLOSED %s open %0d unknown %0d", gate, open_count, unknown_count);
    else if (unknown_count != 0)
      $display("GATE UNKNOWN %s open %0d closed %0d unknown %0d", gate, open_count, closed_count, unknown_count);
  end

endmodule

// Summary line of the run
module clock_gate_summary;

  import clock_gate_tally::*;

  final begin
    longint unsigned edges;
    edges = open_edges + closed_edges + unknown_edges;
    $display("CLOCK GATES seen %0d never_closed %0d open_edges %0d closed_edges %0d unknown_edges %0d open_share %0.1f%%",
             gates_seen, gates_seen - gates_closed, open_edges, closed_edges, unknown_edges,
             edges == 0 ? 0.0 : 100.0 * open_edges / edges);
  end

endmodule

// The reset pins are those of the netlist's top, which the design file's
// define names
`ifdef DQ_DEEP
`define CLOCK_GATE_TOP wakefield_dq_deep
`else
`define CLOCK_GATE_TOP wakefield_dq
`endif

bind ICGx1_ASAP7_75t_R clock_gate_monitor monitor (
  .CLK        (CLK),
  .GCLK       (GCLK),
  .core_rst_n (`CLOCK_GATE_TOP.core_rst_n),
  .fab_rst_n  (`CLOCK_GATE_TOP.fab_rst_n)
);
