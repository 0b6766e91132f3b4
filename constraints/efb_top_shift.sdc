# CLOCKS
# The tester drives both clock ports with one 100 MHz clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# MODE
# The tester holds scan enable and test mode high, so the core reset pin
# bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
# Abstract views are written without the clock drivers, which would
# otherwise sit in every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {core_clk fabric_clk}]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester, the package and the GPU's own wiring take half the tester
# period on every pin, in and out.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]
set outside 5000

proc port_inputs {edge delay ports} {
    set_input_delay {*}$edge -max $delay $ports
    set_input_delay {*}$edge -min 0 $ports
}
proc port_outputs {edge delay ports} {
    set_output_delay {*}$edge -max $delay $ports
    set_output_delay {*}$edge -min 0 $ports
}

# QUAD PORTS
port_inputs $core_edge $outside [get_ports {quad0_valid quad0_data[*] quad1_valid quad1_data[*]}]
port_outputs $core_edge $outside [get_ports {quad0_ready quad1_ready}]

# RASTERIZER BUS
port_inputs $core_edge $outside [get_ports rast_ready]
port_outputs $core_edge $outside [get_ports {rast_valid rast_data[*]}]

# AXI4 WRITE PORT
port_inputs $core_edge $outside [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
port_outputs $core_edge $outside [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

# AHB-LITE
port_inputs $fabric_edge $outside [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
port_outputs $fabric_edge $outside [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# SCAN
# Chain 43 is on the fabric clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_inputs $core_edge $outside [get_ports $core_scan_in]
port_outputs $core_edge $outside [get_ports $core_scan_out]
port_inputs $fabric_edge $outside [get_ports {scan_in[43]}]
port_outputs $fabric_edge $outside [get_ports {scan_out[43]}]

# CORE RESET
# The tester holds the core reset inactive (high) through a shift. In test
# mode it reaches the synchronizers' outputs directly, so as a plain input
# it made paths from the pin through their bypass to the AXI4 ready and
# valid pins and into the fabric side's synchronizers, which no shift
# cycle exercises (-5.4 ns and -1.6 ns in the sign-off run of
# top_base_final_20).
set_case_analysis 1 [get_ports core_rst_n]

# REGISTER CROSSING
# Both clock ports carry the tester clock, but the two trees are not balanced
# to each other. The crossing paths end on functional data pins, which
# scan_en deselects through the whole shift, so they keep only the bound of
# the functional mode.
set fabric_held [get_cells -hierarchical {u_ahb_slave*request_*}]
set core_held [get_cells -hierarchical {u_regfile*read_data* u_regfile*answer_error*}]
set to_core_sync [get_cells -hierarchical {u_regfile*u_req_sync*stage1*}]
set to_fabric_sync [get_cells -hierarchical {u_ahb_slave*u_ack_sync*stage1*}]

# Request into the core synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_clocks fabric_clk] -to $to_core_sync
# Hold is cut, because scan_en deselects the synchronizer's data pin while shifting.
set_false_path -hold -from [get_clocks fabric_clk] -to $to_core_sync

# Held address, write flag and write data into the core domain.
set_max_delay 1363 -ignore_clock_latency -from $fabric_held -to [get_clocks core_clk]
# Hold is cut, because scan_en deselects the receiving data pins while shifting.
set_false_path -hold -from $fabric_held -to [get_clocks core_clk]

# Read data back to the fabric domain.
set_max_delay 909 -ignore_clock_latency -from $core_held -to [get_clocks fabric_clk]
# Hold is cut, because scan_en deselects the receiving data pins while shifting.
set_false_path -hold -from $core_held -to [get_clocks fabric_clk]

# Acknowledge into the fabric synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $to_fabric_sync
# Hold is cut, because scan_en deselects the synchronizers' data pins while shifting.
set_false_path -hold -from [get_clocks core_clk] -to $to_fabric_sync
