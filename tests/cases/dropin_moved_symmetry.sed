# ============================================================================
# dropin_moved_symmetry.sed: symmetry added to the macro
# ============================================================================

# expect: outline: SYMMETRY, old none, new X Y

/^  CLASS BLOCK ;$/a\
  SYMMETRY X Y ;
