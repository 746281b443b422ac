# ============================================================================
# dropin_moved_power_pin.sed: VSS left out
# ============================================================================

# expect: pin VSS: missing from the new LEF

/^  PIN VSS$/,/^  END VSS$/d
