# ------------------------------------------------------------------------------
# clock.tcl : ite trunk to the slices and the band's clusters
# ------------------------------------------------------------------------------

# The tree builder gives the four partitions a macro tree of their own from
# the south-edge pin, balanced against the register tree by the insertion
# that each partition's view states. The node cache SRAMs join the register
# tree's leaves once it is built.
clock_tree_release_srams {fakeram7_64x256 fakeram7_64x28}
