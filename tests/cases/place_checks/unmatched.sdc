# An exception on a port that the slice does not have.
set_false_path -to [get_ports zb_mean]
