# zb_valid loses its output delay, so nothing times the path to it.
unset_output_delay -clock core_clk [get_ports zb_valid]
