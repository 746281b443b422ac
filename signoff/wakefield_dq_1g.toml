# ============================================================================
# wakefield_dq_1g.toml: sign-off configuration of the block at 1.0 GHz
# ============================================================================

include = ["signoff/wakefield_dq_1g.limits.toml", "signoff/wakefield_dq.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The func mode's constraints take the core period of this grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload +period_ns=1.0"
