# ----------------------------------------------------------------------------
# cts_rebalance.tcl    Tree evened out again after hold repair
# ----------------------------------------------------------------------------

repair_clock_tree -max_slew $cts(max_slew) -max_skew $cts(max_skew)
