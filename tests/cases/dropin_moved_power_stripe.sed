# ============================================================================
# dropin_moved_power_stripe.sed: east VDD stripe left out
# ============================================================================

# expect: pin VDD M9: 5 stripes, 6 fit the new outline (reference 6)

/^  PIN VDD$/,/^  END VDD$/{/RECT  124\.48 1\.071 126\.08 199\.809 ;/d;}
