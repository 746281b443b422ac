# ============================================================================
# clock_slew_bad.sdc: a clock-path slew limit that no tree meets
# ============================================================================

# 5 ps on every clock path, far below any buffer's output slew
set_max_transition 5 -clock_path [all_clocks]
