# ------------------------------------------------------------------------------
# clock.tcl : ite_slice clock tree from the south-edge pin
# ------------------------------------------------------------------------------

# One tree from clk_core for the registers and the clock gates. The line and
# tag SRAMs join its leaves once it is built.
clock_tree_release_srams {fakeram_256x128 fakeram7_64x28}

# ==============================================================================
# After the tree
# ==============================================================================
proc clock_tree_level_after {} {
  clock_tree_center_leaves
  clock_tree_buffer_stray_registers
  detailed_placement
  clock_tree_flat_names
}

# The tree builder places the branch buffers of a clock gate's small H-tree
# at the tree's geometric taps, and they drive up to 19 registers each with
# no leaf buffer below. Where the registers sit away from the tap, the
# buffer drives them from one end: 19 registers in 3 by 4 um, 30 um from
# their buffer, reached 102 ps of routed clock slew at TT against 60 ps.
# Each buffer that drives registers alone, and lies more than `offset` um
# from their mean location, is moved there with its dummy loads. That
# shortens the loaded net and adds no stage, so these registers, among the
# tree's latest, arrive earlier. Branch buffers stay at their taps, since
# moving them as well unbalanced the tree (82 ps of spread at SS on M3
# wires, from 72).
proc clock_tree_center_leaves {{offset 20.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set dummies {}
    set registers 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[regexp {^clkload} [$load getName]]} {
        lappend dummies $load
        continue
      }
      if {![regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
        set registers 0
        break
      }
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$registers || $count == 0} continue

    lassign [lrange [$output getAvgXY] 1 2] x y
    set shift_x [expr {round($sum_x / $count - $x)}]
    set shift_y [expr {round($sum_y / $count - $y)}]
    set distance [expr {(abs($shift_x) + abs($shift_y)) / double($dbu)}]
    if {$distance <= $offset} continue
    foreach cell [concat [list $inst] $dummies] {
      lassign [$cell getLocation] cell_x cell_y
      $cell setLocation [expr {$cell_x + $shift_x}] [expr {$cell_y + $shift_y}]
    }
    incr moved
    puts [format "clock_tree: %s moved %.1f um to the middle of its %d registers" \
      [$inst getName] $distance $count]
  }
  puts "clock_tree: $moved leaf buffers moved"
}

# The register tree's branch buffers drive a few registers directly beside
# their leaf buffers. One such register 66 um from its BUFx12f branch
# buffer reached 85 ps of routed clock slew at TT. Registers beyond `reach`
# um of a branch buffer get a leaf buffer at their mean location, which
# gives them the same depth as their neighbours.
proc clock_tree_buffer_stray_registers {{reach 30.0} {buffer BUFx8_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set index 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [lrange [$output getAvgXY] 1 2] x y

    set branch 0
    set stray {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[regexp {^clkbuf_} [$load getName]]} {
        set branch 1
        continue
      }
      if {![regexp {^(DFF|SDF)} [[$load getMaster] getName]]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
      if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) <= $reach} continue
      lappend stray [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    if {!$branch || [llength $stray] == 0} continue

    set center_x [expr {$sum_x / [llength $stray] / $dbu}]
    set center_y [expr {$sum_y / [llength $stray] / $dbu}]
    set name clock_tree_stray_$index
    insert_buffer -buffer_cell $buffer -load_pins $stray -location [list $center_x $center_y] \
      -buffer_name $name -net_name ${name}_net
    # The net name gets a number appended, so the new net is found by its load
    [sta::sta_to_db_net [get_nets -of_objects [lindex $stray 0]]] setSigType CLOCK
    incr index
    puts [format "clock_tree: %s drives %d registers of %s at (%.1f, %.1f)" $name [llength $stray] \
      [$inst getName] $center_x $center_y]
  }
}

# The tree builder names its nets and buffers after the gated net, so that
# a clock gate's tree inside a module gets a flat name with an escaped slash
# (clknet_0_u_mac\/_464_). Sign-off's SPEF writes that slash bare, its reader
# then looks for a module clknet_0_u_mac, and every such net lost its wires.
# Each net and instance whose name holds a slash that is no module boundary
# takes an underscore in its place.
proc clock_tree_flat_names {} {
  set block [ord::get_db_block]
  set nets 0
  set insts 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first / $name] < 0} continue
    set module [lindex [split $name /] 0]
    if {[$block findModInst $module] ne "NULL"} continue
    set flat [string map {"\\/" _ / _} $name]
    set suffix 0
    set unique $flat
    while {[$block findNet $unique] ne "NULL" || [$block findInst $unique] ne "NULL"} {
      set unique ${flat}_[incr suffix]
    }
    $object rename $unique
    if {[string match *dbNet* $object]} {
      incr nets
    } else {
      incr insts
    }
  }
  puts "clock_tree: $nets nets and $insts instances renamed without a slash"
}
