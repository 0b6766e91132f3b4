# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# MODE
# Scan shift off and the reset bypass closed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

proc port_inputs {edge delay ports} {
    set_input_delay {*}$edge -max $delay $ports
    set_input_delay {*}$edge -min 0 $ports
}
proc port_outputs {edge delay ports} {
    set_output_delay {*}$edge -max $delay $ports
    set_output_delay {*}$edge -min 0 $ports
}

# QUAD PORTS
port_inputs $core_edge 360 [get_ports {quad0_valid quad0_data[*] quad1_valid quad1_data[*]}]
port_outputs $core_edge 360 [get_ports {quad0_ready quad1_ready}]

# RASTERIZER BUS
port_inputs $core_edge 360 [get_ports rast_ready]
port_outputs $core_edge 360 [get_ports {rast_valid rast_data[*]}]

# AXI4 WRITE PORT
port_inputs $core_edge 500 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
port_outputs $core_edge 500 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

# AHB-LITE
# HRESETn is released by the fabric on its own clock, so it is an AHB input.
port_inputs $fabric_edge 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
port_outputs $fabric_edge 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# SCAN
# The scan pins carry nothing in this mode, but keep a bound so that every
# path from them stays timed. 100 ps outside the block leaves the rest of the
# period for the routes between the west edge and the far slices. Chain 43
# is on the fabric clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_inputs $core_edge 100 [get_ports $core_scan_in]
port_outputs $core_edge 100 [get_ports $core_scan_out]
port_inputs $fabric_edge 100 [get_ports {scan_in[43]}]
port_outputs $fabric_edge 100 [get_ports {scan_out[43]}]

# CORE RESET
# The reset is asserted at any time and released through the two-flop
# synchronizer, whose flops it clears directly. Its pin keeps a bound of one
# core period into them instead of recovery and removal checks.
set reset_flops [get_cells -hierarchical {u_reset_sync*stage*}]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_flops
# The removal check is cut, because the synchronizer resamples the release.
set_false_path -hold -from [get_ports core_rst_n] -to $reset_flops

# REGISTER CROSSING
# The AHB slave raises its request and holds address, write flag and write
# data until the acknowledge returns, and the register file holds the read
# data while it acknowledges. The register file loads the held request on
# the third core edge after the synchronizer first samples it, and the slave
# loads the read data on the third fabric edge after the acknowledge is
# sampled, so held data has two periods of the receiving clock. Held data
# into the core keeps a bound of 1.5 core periods, and half a period for the
# difference in tree latency that the bound ignores. The read data keeps one
# core period, and the request and the acknowledge keep the shorter bounds
# that the core reset needs (below).
set fabric_held [get_cells -hierarchical {u_ahb_slave*request_*}]
set core_held [get_cells -hierarchical {u_regfile*read_data* u_regfile*answer_error*}]
set to_core_sync [get_cells -hierarchical {u_regfile*u_req_sync*stage1*}]
set to_fabric_sync [get_cells -hierarchical {u_ahb_slave*u_ack_sync*stage1*}]

# Request into the core synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_clocks fabric_clk] -to $to_core_sync
# A synchronizer's first stage has no hold relation to the sending clock.
set_false_path -hold -from [get_clocks fabric_clk] -to $to_core_sync

# Held address, write flag and write data into the core domain.
set_max_delay 1363 -ignore_clock_latency -from $fabric_held -to [get_clocks core_clk]
# Hold is cut, because the receiving registers load only behind the synchronizer.
set_false_path -hold -from $fabric_held -to [get_clocks core_clk]

# Read data back to the fabric domain.
set_max_delay 909 -ignore_clock_latency -from $core_held -to [get_clocks fabric_clk]
# Hold is cut, because hrdata loads only behind the acknowledge synchronizer.
set_false_path -hold -from $core_held -to [get_clocks fabric_clk]

# Acknowledge into the fabric synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $to_fabric_sync
# A synchronizer's first stage has no hold relation to the sending clock.
set_false_path -hold -from [get_clocks core_clk] -to $to_fabric_sync

# CORE RESET ACROSS THE CROSSING
# The core reset clears the slave's u_core_sync, whose output clears the
# request, and the register file's request synchronizer and acknowledge, each
# at once. A request from before the reset must be low at the request
# synchronizer before its first sample after the release, which comes two
# core periods after the assertion at the earliest. A cleared acknowledge
# must be low at the slave's synchronizer before the slave can raise the next
# request, which comes one core period and two fabric edges after the
# assertion at the earliest. These bounds and the two above add up to
# 1,500 ps against 1,718 ps (two periods less 100 ps of skew) and to 900 ps
# against 909 ps.
set core_reset_source [get_cells -hierarchical {u_reset_sync?stage2*}]
set fabric_reset_pins [get_pins -hierarchical {u_ahb_slave*u_core_sync*/RESETN}]
set request_reset_pin [get_pins -hierarchical {u_ahb_slave*request$*/RESETN}]
set acknowledge_reset_pin [get_pins -hierarchical {u_regfile*acknowledge$*/RESETN}]

# Core reset into the slave's reset synchronizer.
set_max_delay 400 -ignore_clock_latency -from $core_reset_source -to $fabric_reset_pins
# The removal check is cut, because the synchronizer resamples the release.
set_false_path -hold -from $core_reset_source -to $fabric_reset_pins

# Synchronized reset into the request, and core reset into the acknowledge.
set_max_delay 400 -ignore_clock_latency -from [get_clocks fabric_clk] -to $request_reset_pin
set_max_delay 400 -ignore_clock_latency -from $core_reset_source -to $acknowledge_reset_pin
