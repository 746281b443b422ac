# ============================================================================
# dropin_pin_renamed.sed: ahb_hready under another name
# ============================================================================

# expect: pin ahb_hready: renamed, old ahb_hready, new ahb_hready_spare

s/^  PIN ahb_hready$/  PIN ahb_hready_spare/
s/^  END ahb_hready$/  END ahb_hready_spare/
