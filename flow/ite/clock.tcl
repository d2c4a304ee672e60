# ------------------------------------------------------------------------------
# clock.tcl : ite trunk to the slices and the band's clusters
# ------------------------------------------------------------------------------

# The tree builder builds the band's register tree alone. The slices get a
# trunk of their own from the clock pin after it, and the node cache SRAMs
# join the register tree's leaves.
clock_tree_release_srams {fakeram7_64x256 fakeram7_64x28}
clock_tree_release_blocks {ite_slice}

# The tree's legalization keeps the lock table's padding.
source $::env(DESIGN_DIR)/padding.tcl

# After the tree: the trunk, then the register tree's root delayed to the
# slices' own insertion at SS, read from their slow view, less 40 ps for
# the spread of their registers below their latest one
proc clock_tree_level_after {} {
  clock_tree_build_trunk
  set library [get_property [get_libs ite_slice_slow] filename]
  set insertion [clock_tree_block_insertion $library clk_core 40]
  clock_tree_balance_root $insertion
  clock_tree_balance_blocks $insertion
}

# The root's balance compares the top's registers with the partitions' mean,
# but the trunks differ: the outer slices are fed through seven buffers over
# 365 um and the inner ones through three over 179 um, so that the inner
# slices' clock pins saw their clock up to 190 ps before the outer ones', and
# the tree builder's own latency balance across the band's clock gates left
# the top's registers 100 to 140 ps after the inner slices' registers in the
# fourth pass. Each
# slice whose registers (its pin's arrival plus its own insertion) come more
# than 10 ps before the top's registers gets delay buffers at its clock pin,
# one at a time. A slice later than the top's registers is left as it is.
proc clock_tree_balance_blocks {block_insertion {buffer BUFx8_ASAP7_75t_L} {limit 12}} {
  global clock_tree_blocks
  estimate_parasitics -placement
  set target [clock_tree_mean_register_arrival]
  foreach entry $clock_tree_blocks {
    set inst [lindex $entry 0]
    for {set added 0} {1} {incr added} {
      set arrival [expr {[get_property [get_pins $inst/clk_core] arrival_max_rise] + $block_insertion}]
      puts [format "clock_tree: %s registers at %.1f ps, top's registers at %.1f ps, %d delay buffers" \
        $inst $arrival $target $added]
      if {$arrival >= $target - 10 || $added >= $limit} {
        break
      }
      set name clock_tree_block_delay_${inst}_$added
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $inst/clk_core] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
    }
  }
}
