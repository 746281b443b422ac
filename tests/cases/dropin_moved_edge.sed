# ============================================================================
# dropin_moved_edge.sed: scan_en from the north edge to the south
# ============================================================================

# expect: pin scan_en: edge, old north, new south

/^  PIN scan_en$/,/^  END scan_en$/s/RECT  85\.376 200\.811 85\.408 200\.88 ;/RECT  85.376 0 85.408 0.069 ;/
