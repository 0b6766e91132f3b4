name,figure,value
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
