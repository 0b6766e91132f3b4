# CLOCK
# Tester clock on the core clock port
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# The tester holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# Abstract views are written without the clock driver, which would
# otherwise sit in every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports core_clk]
}
set_load 10 [all_outputs]

# BOUNDARY BUDGET
# The same split as in func at the tester period, 75% of 10,000 ps less the
# setup uncertainty.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set outside 7473

proc boundary_inputs {edge delay ports} {
    set_input_delay {*}$edge -max $delay $ports
    set_input_delay {*}$edge -min 0 $ports
}
proc boundary_outputs {edge delay ports} {
    set_output_delay {*}$edge -max $delay $ports
    set_output_delay {*}$edge -min 0 $ports
}

# READ AND CLEAR REQUESTS TO THE SLICES
boundary_outputs $core_edge $outside [get_ports {rb*_start rb*_read_en rb*_read_row[*] rb*_read_pair rb*_read_last rb*_clear_en rb*_clear_row[*] rb*_clear_mask[*]}]
boundary_inputs $core_edge $outside [get_ports {rb*_data[*] rb*_data_valid}]

# TILE CONTROL
# The cfg_ inputs are sampled at the pass start, but timed as ordinary boundary paths.
boundary_inputs $core_edge $outside [get_ports {tile_start tile_clear_only tile_index[*] cfg_*}]
boundary_outputs $core_edge $outside [get_ports {tile_busy tile_pass_done tile_done tile_done_index[*] tile_done_error}]

# AXI4 WRITE MASTER
boundary_outputs $core_edge $outside [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
boundary_inputs $core_edge $outside [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]

# RESET AND SCAN
boundary_inputs $core_edge $outside [get_ports {core_rst_n scan_in[*]}]
boundary_outputs $core_edge $outside [get_ports scan_out[*]]
