# ============================================================================
# wakefield_dq.toml: sign-off configuration of the block at 0.8 GHz
# ============================================================================

include = ["signoff/wakefield_dq.limits.toml", "signoff/wakefield_dq.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The func mode's constraints take the core period of this grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
