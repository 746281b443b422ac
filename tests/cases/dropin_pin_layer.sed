# ============================================================================
# dropin_pin_layer.sed: ahb_haddr[0] moved from M5 to M3
# ============================================================================

# expect: pin ahb_haddr[0]: layer, old M5, new M3

/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/LAYER M5 ;/LAYER M3 ;/
