# ============================================================================
# dropin_moved_size_only.sed: smaller outline, pins and stripes left
# ============================================================================

# The north pins and the power stripes now stand out of the outline.
# expect: pin VDD M9: ends inside the outline, old 1.071 and 1.071, new 1.071 and -1.089

s/^  SIZE 134\.352 BY 200\.88 ;$/  SIZE 132.624 BY 198.72 ;/
