# ============================================================================
# dropin_moved_swapped.sed: core_clk and core_rst_n change places
# ============================================================================

# expect: edge north: order, core_clk west of core_rst_n in the reference, east of it in the new LEF

/^  PIN core_clk$/,/^  END core_clk$/s/RECT  67\.152 200\.796 67\.176 200\.88 ;/RECT  68.16 200.796 68.184 200.88 ;/
/^  PIN core_rst_n$/,/^  END core_rst_n$/s/RECT  68\.16 200\.796 68\.184 200\.88 ;/RECT  67.152 200.796 67.176 200.88 ;/
