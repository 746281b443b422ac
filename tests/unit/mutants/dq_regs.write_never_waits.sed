# ============================================================================
# dq_regs.write_never_waits.sed: CTRL write never waits for a copy
# ============================================================================

s/ahb_hreadyout <= ~copy_busy;/ahb_hreadyout <= 1'b1;/
