# ============================================================================
# dropin_moved_layer.sed: replay_ready moved from M4 to M6
# ============================================================================

# expect: pin replay_ready: layer, old M4, new M6

/^  PIN replay_ready$/,/^  END replay_ready$/s/LAYER M4 ;/LAYER M6 ;/
