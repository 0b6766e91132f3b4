name,figure,value
efb_resolve,bench_blended_pixels_per_cycle,4.055
efb_resolve,bench_resolve_cycles,512
efb_resolve,bench_unblended_pixels_per_cycle,8
efb_resolve,cell_area_um2,2663.66
efb_resolve,core_area_um2,6613.75
efb_resolve,die_area_um2,10399.3
efb_resolve,excepted_endpoints,0
efb_resolve,exceptions,4
efb_resolve,hold_slack_ns,0.002451
efb_resolve,period_ns,0.909
efb_resolve,power_mw,14.0649
efb_resolve,setup_slack_ns,0.011147
efb_resolve,synth_cells,10773
efb_resolve,timed_endpoints,16304
efb_resolve,wire_length_um,185014
efb_slice,bench_blended_pixels_per_cycle,4.055
efb_slice,bench_resolve_cycles,512
efb_slice,bench_unblended_pixels_per_cycle,8
efb_slice,cell_area_um2,6343.06
efb_slice,core_area_um2,31025.1
efb_slice,die_area_um2,31792.6
efb_slice,excepted_endpoints,0
efb_slice,exceptions,4
efb_slice,hold_slack_ns,4e-06
efb_slice,period_ns,0.909
efb_slice,power_mw,59.558
efb_slice,setup_slack_ns,0.021625
efb_slice,synth_cells,29718
efb_slice,timed_endpoints,34286
efb_slice,wire_length_um,424033
