# Instance names of release 1.3's netlist in the form of the later RTL,
# whose bank generate gained a level for the row halves. The equivalence
# check pairs SRAMs and clock gates by name.
s/\\u_slice\.u_bank\([0-3]\)_\(even\|odd\)_\(lo\|hi\)\.u_macro /\\u_slice.g_bank[\1].g_rows[0].u_\2_\3.u_macro /
s/\\u_slice\.g_bank\[\([0-3]\)\]\.u_gate_/\\u_slice.g_bank[\1].g_rows[0].u_gate_/
