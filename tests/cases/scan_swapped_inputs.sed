# ============================================================================
# scan_swapped_inputs.sed: scan inputs 1 and 2 swapped in a netlist
# ============================================================================

s/(scan_in\[1\])/(scan_in_swapped)/g
s/(scan_in\[2\])/(scan_in[1])/g
s/(scan_in_swapped)/(scan_in[2])/g
