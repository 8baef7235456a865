# ============================================================================
# fia.flat_shift.sdc : partition constraints for flat timing in shift
# ============================================================================

# Every bypass mux selects core_clk in shift mode, so the partitions add no
# clock and no exception to the top's shift constraints.
