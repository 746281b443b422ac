# ============================================================================
# dq_cdc.freeze_kept_core_reset.sed: core copy of freeze kept through a core reset
# ============================================================================

/cfg_freeze        <= 1'b0;/d
