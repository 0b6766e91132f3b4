source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] pin_registers.tcl]
source [file join [file dirname [info script]] datapath_registers.tcl]
