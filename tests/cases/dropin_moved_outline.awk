# ============================================================================
# dropin_moved_outline.awk: outline of release 1.5, pins moved along edges
# ============================================================================

# The die shrinks to 132.624 x 198.72 um. The north pins follow the edge,
# the west pins below mid-edge move down 1.152 um, core_clk moves 0.864 um
# and the scan outputs 1.728 um west, and the stripes end 1.071 um inside
# the new outline.
# expect: LEF MOVED: 969 pins, outline 132.624 x 198.72 (was 134.352 x 200.88), largest shift north -1.728 um (scan_out[7]), south 0 um, west -1.152 um (replay_entry0[112])
# exit: 0

function rect(x1, y1, x2, y2) {
    printf "        RECT  %.3f %.3f %.3f %.3f ;\n", x1, y1, x2, y2
}

$1 == "SIZE" { print "  SIZE 132.624 BY 198.72 ;"; next }

$1 == "PIN" { pin = $2 }
$1 == "OBS" { pin = "" }

pin == "VDD" || pin == "VSS" {
    if ($1 == "RECT") { rect($2, $3, $4, $5 - 2.16); next }
}

pin != "" && pin != "VDD" && pin != "VSS" && $1 == "RECT" {
    x1 = $2; y1 = $3; x2 = $4; y2 = $5
    if (pin == "core_clk") { x1 -= 0.864; x2 -= 0.864 }
    if (pin ~ /^scan_out\[/) { x1 -= 1.728; x2 -= 1.728 }
    if (y2 == 200.88) { y1 -= 2.16; y2 -= 2.16 }
    if (x1 == 0 && y1 + y2 < 200.88) { y1 -= 1.152; y2 -= 1.152 }
    rect(x1, y1, x2, y2)
    next
}

pin == "" && $1 == "RECT" { print "      RECT 0.000 0.000 132.624 198.720 ;"; next }

{ print }
