# CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Scan shift off and the test bypasses closed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# Abstract views are written without the clock driver, which would
# otherwise sit in every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports core_clk]
}
set_load 10 [all_outputs]

# BOUNDARY BUDGET
# The far side holds 75% of the period less the setup uncertainty, so the
# slice keeps 227 ps, a quarter of the period, between its flops and pins.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set outside 655

proc boundary_inputs {edge delay ports} {
    set_input_delay {*}$edge -max $delay $ports
    set_input_delay {*}$edge -min 0 $ports
}
proc boundary_outputs {edge delay ports} {
    set_output_delay {*}$edge -max $delay $ports
    set_output_delay {*}$edge -min 0 $ports
}

# SLICE BUS FROM THE DISPATCH
boundary_inputs $core_edge $outside [get_ports {quad_valid quad_data[*]}]
boundary_outputs $core_edge $outside [get_ports quad_credit]

# CLEAR VALUES
# Stable during a pass, but timed as ordinary boundary paths.
boundary_inputs $core_edge $outside [get_ports {clr_color[*] clr_zs[*]}]

# RESOLVE READ PORT
boundary_inputs $core_edge $outside [get_ports {rb_start rb_read_* rb_clear_*}]
boundary_outputs $core_edge $outside [get_ports {rb_data[*] rb_data_valid}]

# DEPTH BOUNDS AND STATUS
boundary_outputs $core_edge $outside [get_ports {zb_* drained idle}]

# RESET AND SCAN
boundary_inputs $core_edge $outside [get_ports {core_rst_n scan_in[*]}]
boundary_outputs $core_edge $outside [get_ports scan_out[*]]
