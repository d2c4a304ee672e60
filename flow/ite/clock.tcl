# ------------------------------------------------------------------------------
# clock.tcl : ite trunk to the slices and the band's clusters
# ------------------------------------------------------------------------------

# The tree builder builds the band's register tree alone. The slices get a
# trunk of their own from the clock pin after it, and the node cache SRAMs
# join the register tree's leaves.
clock_tree_release_srams {fakeram7_64x256 fakeram7_64x28}
clock_tree_release_blocks {ite_slice}

# After the tree: the trunk, then the register tree's root delayed to the
# slices' own insertion at SS, read from their slow view, less 40 ps for
# the spread of their registers below their latest one
proc clock_tree_level_after {} {
  clock_tree_build_trunk
  set library [get_property [get_libs ite_slice_slow] filename]
  clock_tree_balance_root [clock_tree_block_insertion $library clk_core 40]
}
