# ----------------------------------------------------------------------------
# cts_tree.tcl    Clock tree build with skew and slew bounds
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -max_skew $cts(max_skew) -max_slew $cts(max_slew)
