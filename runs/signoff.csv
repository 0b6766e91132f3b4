name,figure,value
efb_resolve,bench_blended_pixels_per_cycle,4.055
efb_resolve,bench_resolve_cycles,512
efb_resolve,bench_unblended_pixels_per_cycle,8
efb_resolve,cell_area_um2,2651.93
efb_resolve,core_area_um2,6613.75
efb_resolve,die_area_um2,10399.3
efb_resolve,excepted_endpoints,0
efb_resolve,exceptions,4
efb_resolve,hold_slack_ns,0.005972
efb_resolve,period_ns,0.909
efb_resolve,power_mw,14.0283
efb_resolve,setup_slack_ns,0.019934
efb_resolve,synth_cells,10773
efb_resolve,timed_endpoints,16304
efb_resolve,wire_length_um,181998
efb_slice,bench_blended_pixels_per_cycle,4.055
efb_slice,bench_resolve_cycles,512
efb_slice,bench_unblended_pixels_per_cycle,8
efb_slice,cell_area_um2,6346.15
efb_slice,core_area_um2,31025.1
efb_slice,die_area_um2,31792.6
efb_slice,excepted_endpoints,0
efb_slice,exceptions,4
efb_slice,hold_slack_ns,0.007122
efb_slice,period_ns,0.909
efb_slice,power_mw,59.5103
efb_slice,setup_slack_ns,0.015785
efb_slice,synth_cells,29718
efb_slice,timed_endpoints,34286
efb_slice,wire_length_um,422776
efb_top-base,bench_blended_pixels_per_cycle,4.055
efb_top-base,bench_resolve_cycles,512
efb_top-base,bench_unblended_pixels_per_cycle,8
efb_top-base,cell_area_um2,7155.12
efb_top-base,core_area_um2,200682
efb_top-base,die_area_um2,204597
efb_top-base,excepted_endpoints,4034
efb_top-base,exceptions,27
efb_top-base,hold_slack_ns,0.009331
efb_top-base,max_delays_ns,3.872
efb_top-base,period_ns,0.909
efb_top-base,power_mw,273.112
efb_top-base,setup_slack_ns,0.019049
efb_top-base,synth_cells,24292
efb_top-base,timed_endpoints,41630
efb_top-base,wire_length_um,1.49141e+06
efb_top-narrow,bench_blended_pixels_per_cycle,4.055
efb_top-narrow,bench_resolve_cycles,512
efb_top-narrow,bench_unblended_pixels_per_cycle,8
efb_top-narrow,cell_area_um2,7405.47
efb_top-narrow,core_area_um2,188522
efb_top-narrow,die_area_um2,192321
efb_top-narrow,excepted_endpoints,4034
efb_top-narrow,exceptions,27
efb_top-narrow,hold_slack_ns,0.009992
efb_top-narrow,max_delays_ns,3.872
efb_top-narrow,period_ns,0.909
efb_top-narrow,power_mw,273.687
efb_top-narrow,setup_slack_ns,0.018874
efb_top-narrow,synth_cells,24292
efb_top-narrow,timed_endpoints,41630
efb_top-narrow,wire_length_um,1.48391e+06
