# SCAN ENABLE BACK AT THE PORT
unset_case_analysis [get_pins -hierarchical */SE]
set_case_analysis 0 [get_ports scan_en]
