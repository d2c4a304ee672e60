# ------------------------------------------------------------------------------
# final_report.tcl : layer resistance of the top's M8 and M9 mesh
# ------------------------------------------------------------------------------

# The platform's layer table gives M8 and M9 no resistance, and the final
# report's drop analysis stops on them (PSM-0021) now that the top's supply
# mesh reaches M9. The resistances per micron are the extraction rules'
# figures that 'signoff help closing' gives for these layers. The report's
# drop is the flow's own estimate; sign-off measures drop itself. Signal
# nets stop at M7, so no capacitance is set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
