# ------------------------------------------------------------------------------
# clock.tcl : ite_slice clock tree from the south-edge pin
# ------------------------------------------------------------------------------

# One tree from clk_core for the registers and the clock gates. The line and
# tag SRAMs join its leaves once it is built.
clock_tree_release_srams {fakeram_256x128 fakeram7_64x28}
