# ============================================================================
# tie_enable.awk: netlist copy with chosen clock gates held open
# ============================================================================

# Usage: awk -v gates="NAME ..." -f tie_enable.awk NETLIST > COPY
# Names are given without the backslash of an escaped identifier.

BEGIN {
  count = split(gates, wanted, " ")
  for (i = 1; i <= count; i++)
    pending[wanted[i]] = 1
}

# Instance header of a clock-gate cell
$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ {
  name = $2
  sub(/^\\/, "", name)
  inside = (name in pending)
}

inside && /\.ENA\(/ {
  sub(/\.ENA\([^)]*\)/, ".ENA(1'b1)")
  delete pending[name]
  tied++
}

inside && /\);/ {
  inside = 0
}

{ print }

END {
  missing = ""
  for (name in pending)
    missing = missing " " name
  if (missing != "") {
    print "tie_enable: no clock gate named" missing > "/dev/stderr"
    exit 1
  }
  printf "tie_enable: ENA tied high on %d gates\n", tied > "/dev/stderr"
}
