# ============================================================================
# pick_gate.awk: first inferred clock gate in front of chosen registers
# ============================================================================

# Usage: awk -v registers=PATTERN -f pick_gate.awk NETLIST NETLIST
# The netlist is read twice: first for the gated clock of every gate that
# synthesis inferred, then for the first flop whose name holds PATTERN and
# whose clock is one of them.

FNR == 1 { pass++ }

$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ && $2 !~ /u_icg$/ {
  gate = $2
  sub(/^\\/, "", gate)
  next
}

$1 ~ /^(DFF|SDF)/ {
  flop = (index($2, registers) > 0)
  gate = ""
  next
}

pass == 1 && gate != "" && /\.GCLK\(/ {
  net = $0
  sub(/^.*\.GCLK\(/, "", net)
  sub(/\).*$/, "", net)
  gated[net] = gate
  gate = ""
}

pass == 2 && flop && /\.CLK\(/ {
  net = $0
  sub(/^.*\.CLK\(/, "", net)
  sub(/\).*$/, "", net)
  if (net in gated) {
    print gated[net]
    exit
  }
}
