# ============================================================================
# dq_regs.variant_flipped.sed: variant bit 0 inverted in ID
# ============================================================================

s/{ID_DESIGN, VARIANT, revision}/{ID_DESIGN, VARIANT ^ 8'h01, revision}/
