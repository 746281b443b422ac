# ============================================================================
# dq_regs.revision_plus_one.sed: revision one higher in ID
# ============================================================================

s/\.REVISION (REVISION)/.REVISION (REVISION + 8'h01)/
