# ============================================================================
# dq_counters.freeze_own_cycle.sed: freeze judged in the event's own cycle alone
# ============================================================================

s/ & ~freeze & ~freeze_q)/ \& ~freeze_q)/
