# ============================================================================
# dq_counters.freeze_next_cycle.sed: freeze judged in the cycle after the event alone
# ============================================================================

s/ & ~freeze & ~freeze_q)/ \& ~freeze)/
