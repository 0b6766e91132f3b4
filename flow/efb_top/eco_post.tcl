# SCAN ENABLE AND TEST MODE BACK AT THEIR PORTS
unset_case_analysis [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
