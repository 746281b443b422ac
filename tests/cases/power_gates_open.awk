# ============================================================================
# power_gates_open.awk: clock gates whose registers keep their own enables
# ============================================================================

# Prints the names of the RTL's gates in front of registers and SRAM ports
# that load only under their own enables: the tracker and map gates, the
# map group gates, the age-order gate and the SRAM port gates (by row half
# in the deep block). Held open, they change no function and raise the
# power under load. The variable path gives the instance path of
# wakefield_dq within the top (u_dq. in the deep block), and is empty where
# it is the top.
BEGIN {
  prefix = path
  gsub(/\./, "\\.", prefix)
  gates = "u_gate_tracker[0-9]|u_gate_map[0-9]|u_store_check\\.u_gate_order" \
          "|u_sequencer\\.g_thread\\[[0-9]+\\]\\.g_group\\[[0-9]+\\]\\.u_gate" \
          "|u_slice\\.g_bank\\[[0-9]+\\](\\.g_rows\\[[0-9]+\\])?\\.u_gate_[a-z_]+"
  pattern = "^" prefix "(" gates ")\\.u_icg$"
}

$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ {
  name = $2
  sub(/^\\/, "", name)
  if (name ~ pattern)
    print name
}
