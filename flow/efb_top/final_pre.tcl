# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021) on the top's mesh. These are the values of the
# platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The flow's final extraction gives each via the platform's resistance, as
# the routed ECO's does.
source [file join [file dirname [info script]] cut_resistance.tcl]
