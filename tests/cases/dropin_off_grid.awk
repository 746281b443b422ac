# ============================================================================
# dropin_off_grid.awk: pin edge between database units
# ============================================================================

# expect: is off the grid of 1000 units a micron
# exit: 2

$1 == "PIN" && $2 == "core_clk" { inside = 1 }

inside && $1 == "RECT" {
    $2 = sprintf("%.4f", $2 + 0.0005)
    inside = 0
}

{ print }
