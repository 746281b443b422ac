# ============================================================================
# dropin_pin_moved.awk: core_clk one M5 track east
# ============================================================================

# expect: pin core_clk: shape moved by (0.048, 0) um

$1 == "PIN" && $2 == "core_clk" { inside = 1 }

inside && $1 == "RECT" {
    $2 = sprintf("%.3f", $2 + 0.048)
    $4 = sprintf("%.3f", $4 + 0.048)
    inside = 0
}

{ print }
