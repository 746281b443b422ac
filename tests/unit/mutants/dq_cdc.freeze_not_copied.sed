# ============================================================================
# dq_cdc.freeze_not_copied.sed: freeze never copied to the core
# ============================================================================

s/cfg_freeze        <= config_word\[12\];/cfg_freeze        <= 1'b0;/
