# ============================================================================
# dropin_moved_touching.sed: core_clk east onto core_rst_n
# ============================================================================

# The order holds, but the two M5 pins now overlap.
# expect: edge north M5: core_clk touches core_rst_n in the new LEF

/^  PIN core_clk$/,/^  END core_clk$/s/RECT  67\.152 200\.796 67\.176 200\.88 ;/RECT  68.148 200.796 68.172 200.88 ;/
