# ----------------------------------------------------------------------------
# synth_flatten.tcl  Adder modules merged into the modules that use them
# ----------------------------------------------------------------------------

# Hierarchical synthesis keeps every module, and Yosys carries a constant
# across a kept boundary only when every instance drives the same value. The
# instances of these adders get different constant bits (zero extensions of
# the Booth rows, row offsets, a carry input of 0), so they are merged into
# their parents before the hierarchy is kept, and the constants fold there.
flatten t:*ncf_carry_save_adder* t:*ncf_csa_tree* t:*ncf_prefix_adder*
