# ============================================================================
# dropin_pin_removed.sed: scan_en left out
# ============================================================================

# expect: pin scan_en: missing from the new LEF

/^  PIN scan_en$/,/^  END scan_en$/d
