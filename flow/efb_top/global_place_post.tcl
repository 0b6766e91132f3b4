source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. common global_place_post.tcl]
