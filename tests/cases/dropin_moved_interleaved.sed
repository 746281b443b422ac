# ============================================================================
# dropin_moved_interleaved.sed: scan_out[6] east past scan_out[5]
# ============================================================================

# The M7 pins keep their order, and only the order across layers changes.
# expect: edge north: order, scan_out[6] west of scan_out[5] in the reference, east of it in the new LEF

/^  PIN scan_out\[6\]$/,/^  END scan_out\[6\]$/s/RECT  131\.968 200\.811 132 200\.88 ;/RECT  132.032 200.811 132.064 200.88 ;/
