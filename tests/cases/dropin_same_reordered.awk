# ============================================================================
# dropin_same_reordered.awk: same pins, written in another order
# ============================================================================

# The first pin goes last, with its corners swapped and trailing zeros.
# expect: LEF MATCH: 969 pins, outline
# exit: 0

$1 == "PIN" && !moved { holding = 1 }

holding {
    if ($1 == "RECT") {
        line = sprintf("        RECT %.4f %.4f %.4f %.4f ;", $4, $5, $2, $3)
    } else {
        line = $0
    }
    pin = pin line "\n"
    if ($1 == "END" && NF == 2) {
        holding = 0
        moved = 1
    }
    next
}

$1 == "OBS" { printf "%s", pin }

{ print }
