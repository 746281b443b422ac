// ============================================================================
// power_window.sv: ends a bench run at its power window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  real end_ns;

  // The activity is recorded from the window's start, so the run stops at
  // its end to leave the rest of the test out.
  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns))
      $fatal(1, "power_window: no +window_end_ns");
    #(end_ns);
    $display("POWER WINDOW END %0.1f ns", $realtime);
    $finish;
  end

endmodule
