# ============================================================================
# dropin_moved_along_edge.awk: core_clk west along its edge
# ============================================================================

# The pin keeps its place between its neighbours, so the comparison passes.
# expect: edge north: 107 pins (64 on M5, 43 on M7), 1 moved along it, largest shift -0.864 um (core_clk)
# exit: 0

$1 == "PIN" && $2 == "core_clk" { inside = 1 }

inside && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 - 0.864)
    $4 = sprintf("%.3f", $4 - 0.864)
    inside = 0
}

{ print }
