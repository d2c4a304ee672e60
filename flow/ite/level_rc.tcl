# ------------------------------------------------------------------------------
# level_rc.tcl : the top's measured wire model in place of the platform's
# ------------------------------------------------------------------------------

# The platform's setRC.tcl gives each layer's resistance and capacitance per
# micron, and the flow's placement and global route estimates read it. On
# the thirteenth pass the extracted wires ran 10 to 40% above those figures
# in capacitance on M4 to M6, and the flow's repair met the memory chain's
# enable fanout at +0.56 ps that sign-off found 136 ps short (Sign-off runs,
# section 14). flow/rc_fit.py measures the figures on a
# routed and extracted top and writes LEVEL_RC_TCL, which each stage that
# estimates sources here after the platform's file. The clock wire follows
# M5's measured figures, the layer that the tree's trunk uses.
if {![env_var_exists_and_non_empty LEVEL_RC_TCL]} {
  error "level_rc: LEVEL_RC_TCL is not set"
}
if {![file exists $::env(LEVEL_RC_TCL)]} {
  error "level_rc: $::env(LEVEL_RC_TCL) is missing"
}
source $::env(LEVEL_RC_TCL)
set_wire_rc -clock -layer M5
puts "level_rc: wire model from $::env(LEVEL_RC_TCL)"
