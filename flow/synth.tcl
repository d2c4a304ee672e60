# ------------------------------------------------------------------------------
# synth.tcl : hierarchical synthesis with inferred clock gates
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Nets that a later ECO reads stay whole through mapping
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
  foreach net $::env(SYNTH_KEEP_NETS) {
    select -assert-min 1 $net
    setattr -set keep 1 $net
  }
}

# The registers of SYNTH_KEEP_REGISTERS (module/register) have no reset and
# are only ever loaded with one value in some bit. opt_dff replaces such a
# flop by that constant whatever its keep attribute, and the equivalence
# check then finds no partner for the RTL register. Each bit is therefore
# given an initial value of zero until mapping. Its wire is kept as well, so
# that a flop lost all the same is caught there.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)]} {
  foreach register $::env(SYNTH_KEEP_REGISTERS) {
    lassign [split $register /] module wire
    select -assert-count 1 $module/w:$wire
    splitnets $module/w:$wire
    select -assert-min 1 "$module/w:$wire\\\[*"
    setattr -set keep 1 -set init 1'b0 "$module/w:$wire\\\[*"
  }
}

# The state registers of SYNTH_KEEP_STATE_CODES (module/register) are not
# extracted as state machines. The fsm pass rebuilds the next state from the
# codes that it finds, so an unused code loses the RTL's default branch, and
# the rtl check compares that next state too.
if {[info exists ::env(SYNTH_KEEP_STATE_CODES)]} {
  foreach register $::env(SYNTH_KEEP_STATE_CODES) {
    lassign [split $register /] module wire
    select -assert-min 1 $module/w:$wire
    setattr -set fsm_encoding {"none"} $module/w:$wire
  }
}

# ==============================================================================
# Handles
# ==============================================================================
# A net that a later ECO gates (SYNTH_HANDLE_NETS, module/net,net) must reach
# every load that the RTL gives it. Kept alone, it does not: the mapper may
# build its function again beside it, and the register passes may fold it
# into an enable or a reset. Its input cone, back to registers and ports,
# therefore moves to a module of its own before any optimization, and every
# load takes it from that module's output port. The wires are split to bits
# first, since a wire driven on both sides of the cut would become a port of
# one direction.
if {[info exists ::env(SYNTH_HANDLE_NETS)]} {
  foreach group $::env(SYNTH_HANDLE_NETS) {
    lassign [split $group /] module nets
    set wires [lmap net [split $nets ,] {string cat $module/w:$net}]
    select -assert-mod-count 1 {*}$wires
    setattr -set keep 1 {*}$wires
    select -set cone {*}$wires {*}[lrepeat [expr {[llength $wires] - 1}] %u] {%ci*:-[Q]}
    splitnets $module
    set handle_module [string trim $module *]_handles
    submod -name $handle_module @cone
    select -assert-count 1 $module/c:$handle_module
  }
}

# ==============================================================================
# Coarse synthesis, every module kept
# ==============================================================================
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# The purge hands a register's net to the output port that it drives, and
# the register would then be named after the port. With SYNTH_NAME_EARLY
# registers take their own signal's name first.
if {[info exists ::env(SYNTH_NAME_EARLY)] && $::env(SYNTH_NAME_EARLY)} {
  splitnets
  yosys rename -wire t:*DFF*
}
opt -purge

# ==============================================================================
# Clock gates
# ==============================================================================
# Every group of enabled flops that is large enough gets an ICG. Its test
# enable is tied low here and joined to scan_en by the scan insertion.
# Synchronous resets become logic first, since the kit's flops have none.
techmap -map $::env(ITE_FLOW)/sync_reset_map.v
techmap
opt_merge
dffunmap -srst-only
opt -fast
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_FLOPS)
opt -purge

# Registers take the name of the signal they drive, so that equivalence
# and the scan scripts find them by their RTL name.
splitnets
yosys rename -wire t:*DFF*

# ==============================================================================
# Mapping
# ==============================================================================
# Kept registers lose their initial value, which the kit's flops lack
if {[info exists ::env(SYNTH_KEEP_REGISTERS)]} {
  foreach register $::env(SYNTH_KEEP_REGISTERS) {
    lassign [split $register /] module wire
    select -assert-none "$module/w:$wire\\\[*" $module/t:*DFF* %co1:+\[Q\] %d
    setattr -unset keep -unset init "$module/w:$wire\\\[*"
  }
  select -assert-none a:init
}

# Logic is mapped to LVT alone. SLVT is capped at a share of the cells, so
# only timing repair swaps it in, on the paths that need it.
set lvt_only [list -dont_use *_ASAP7_75t_R -dont_use *_ASAP7_75t_SL]
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$lvt_only
opt
setundef -zero

# The modules of SYNTH_SPARSE_MODULES map to gates of few pins, which the
# router can reach where their nets crowd together.
if {[info exists ::env(SYNTH_SPARSE_MODULES)]} {
  set sparse {}
  foreach pattern $::env(SYNTH_SPARSE_DONT_USE) {
    lappend sparse -dont_use $pattern
  }
  foreach module $::env(SYNTH_SPARSE_MODULES) {
    select -assert-min 1 $module
    log_cmd abc {*}$abc_args {*}$lvt_only {*}$sparse $module
  }
}
log_cmd abc {*}$abc_args {*}$lvt_only
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The driver of each kept net and handle takes its name (access_driver,
# entry_merge[3]_driver), so that the ECO finds the net after the placement
# has renamed it.
set anchors {}
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
  foreach net $::env(SYNTH_KEEP_NETS) {
    lappend anchors [lindex [split $net /] 0] [lindex [split $net /] 1]
  }
}
if {[info exists ::env(SYNTH_HANDLE_NETS)]} {
  foreach group $::env(SYNTH_HANDLE_NETS) {
    lassign [split $group /] module nets
    foreach net [split $nets ,] {
      lappend anchors [string trim $module *]_handles $net
    }
  }
}
foreach {module net} $anchors {
  select -set drivers $module/w:$net "$module/w:$net\\\[*" %u %ci2 $module/c:* %i
  select -assert-min 1 @drivers
  yosys rename -wire -suffix _driver @drivers
}

# ==============================================================================
# Reports and netlist
# ==============================================================================
# A hardened block is a cell of its own Liberty view. The front end writes
# its default parameters onto each instance, which the netlist can't carry.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    foreach parameter $::env(SYNTH_BLACKBOX_PARAMETERS) {
      setparam -unset $parameter t:$box
    }
  }
}
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
