# ============================================================================
# dropin_unparsed.sed: antenna statement in a pin
# ============================================================================

# The comparison reads no antenna data, so the line must stop it.
# expect: cannot parse: 'ANTENNAGATEAREA 0.02 ;'
# exit: 2

/^  PIN core_clk$/a\
    ANTENNAGATEAREA 0.02 ;
