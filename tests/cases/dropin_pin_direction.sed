# ============================================================================
# dropin_pin_direction.sed: replay_ready turned into an output
# ============================================================================

# expect: pin replay_ready: DIRECTION, old INPUT, new OUTPUT

/^  PIN replay_ready$/,/^  END replay_ready$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
