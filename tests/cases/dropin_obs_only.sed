# ============================================================================
# dropin_obs_only.sed: M8 obstruction left out
# ============================================================================

# Obstructions may change and are only noted.
# expect: note OBS M8: old 1 shapes within 0 0
# exit: 0

/^    LAYER M8 ;$/,/^      RECT /d
