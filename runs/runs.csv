run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
slice_place_01,efb_slice,3_place,-243.7,-436862,,,,,,efb_slice_place.rst
slice_place_02,efb_slice,3_place,-202.6,-18891,,,,,,efb_slice_place.rst
slice_place_03,efb_slice,3_place,-179.5,-21225,-11.9,0.099,,16619,33966,efb_slice_place.rst
slice_cts_01,efb_slice,4_cts,-341.1,-21021,-233.8,,,,,efb_slice_clock_route.rst
slice_cts_02,efb_slice,4_cts,-340.0,-19629,1.5,,,17375,42297,efb_slice_clock_route.rst
slice_cts_03,efb_slice,4_cts,-340.0,-19628,3.4,,,17517,44248,efb_slice_clock_route.rst
slice_grt_01,efb_slice,5_1_grt,-341.3,-19104,1.2,92,,17569,44814,efb_slice_clock_route.rst
slice_grt_02,efb_slice,5_1_grt,-347.4,-19543,1.4,85,,17629,45534,efb_slice_clock_route.rst
resolve_place_01,efb_resolve,3_place,-44.1,-13725,,,,,,efb_resolve_place.rst
resolve_place_02,efb_resolve,3_place,-10.2,-1338,0.0,0.100,,5174,11849,efb_resolve_place.rst
resolve_place_03,efb_resolve,3_place,13.5,0,0.0,0.100,,5260,11917,efb_resolve_place.rst
resolve_cts_01,efb_resolve,4_cts,-63.6,-63.6,-40.1,,,5516,14672,efb_resolve_place.rst
resolve_cts_02,efb_resolve,4_cts,-63.6,-63.6,6.0,,,5660,16513,efb_resolve_place.rst
resolve_place_04,efb_resolve,3_place,-13.6,-1147,,0.099,,,,efb_resolve_place_2.rst
resolve_place_05,efb_resolve,3_place,23.5,0,0.6,0.098,,5342,12912,efb_resolve_place_2.rst
resolve_cts_03,efb_resolve,4_cts,10.9,0,6.6,,,5775,17899,efb_resolve_place_2.rst
top_base_place_01,efb_top,3_place,-225.3,-40223,-3.4,0.099,,142351,36784,efb_top_place.rst
top_narrow_place_01,efb_top,3_place,-402.5,-68092,-4.6,0.099,,142560,37852,efb_top_place.rst
top_base_place_02,efb_top,3_place,-236.1,-93775,-4.3,0.098,,142361,37330,efb_top_place.rst
top_narrow_place_02,efb_top,3_place,-416.4,-99033,-4.2,0.099,,142591,38163,efb_top_place.rst
top_base_place_03,efb_top,3_place,-244.1,-86777,-4.7,0.100,,142435,37199,efb_top_place.rst
top_narrow_place_03,efb_top,3_place,-110.8,-29761,-4.5,0.100,,142527,36177,efb_top_place.rst
top_base_place_04,efb_top,3_place,-233.8,-67210,-10.0,0.083,,142295,36156,efb_top_place.rst
top_narrow_place_04,efb_top,3_place,-195.6,-66314,-4.8,0.098,,142284,35333,efb_top_place.rst
slice_place_04,efb_slice,3_place,13.9,0,-12.6,,,16632,33794,efb_slice_place_2.rst
slice_cts_04,efb_slice,4_cts,-155.9,-617,6.1,,,17520,44027,efb_slice_place_2.rst
slice_place_05,efb_slice,3_place,16.0,0,-11.3,0.100,,16706,34105,efb_slice_place_2.rst
slice_cts_05,efb_slice,4_cts,6.0,0,6.7,,,17703,45467,efb_slice_place_2.rst
slice_grt_03,efb_slice,5_1_grt,9.2,0,6.2,55,,17837,46819,efb_slice_place_2.rst
top_base_place_05,efb_top,3_place,-333.8,-62007,,,,,36776,efb_top_place.rst
top_narrow_place_05,efb_top,3_place,-160.0,-40448,,,,,35869,efb_top_place.rst
top_base_place_06,efb_top,3_place,-312.3,-89843,-21.3,0.098,,142687,37025,efb_top_place.rst
top_narrow_place_06,efb_top,3_place,-128.0,-28821,-5.9,0.099,,142683,35644,efb_top_place.rst
top_base_place_07,efb_top,3_place,-138.4,-26372,-21.4,0.079,,142613,35747,efb_top_place.rst
top_narrow_place_07,efb_top,3_place,-69.1,-5654,-21.0,0.089,,142570,35267,efb_top_place.rst
slice_final_01,efb_slice,6_final,4.3,0,5.2,55,0,17837,46819,efb_partitions_route.rst
resolve_final_01,efb_resolve,6_final,6.5,0,-0.1,,0,5819,18221,efb_partitions_route.rst
slice_final_02,efb_slice,6_final,17.2,0,1.4,46,0,17579,43825,efb_partitions_route.rst
resolve_final_03,efb_resolve,6_final,11.3,0,2.2,10,0,5776,17958,efb_partitions_route.rst
top_base_final_10,efb_top,3_place,-154.0,-19620,,,,,,efb_top_route.rst
top_narrow_final_10,efb_top,3_place,-172.8,-13668,,,,,,efb_top_route.rst
top_base_final_10,efb_top,4_cts,-495.2,-101219,-721.6,,,,,efb_top_route.rst
top_narrow_final_10,efb_top,4_cts,-485.7,-38977,-493.9,,,,,efb_top_route.rst
top_base_final_10,efb_top,5_2_route,,,,,750540,,96839,efb_top_route.rst
top_narrow_final_10,efb_top,5_2_route,,,,,315723,,,efb_top_route.rst
top_base_place_11,efb_top,3_place,-669.2,-143651,,,,,,efb_top_route.rst
top_base_place_12,efb_top,3_place,-150.6,-8708,,,,,,efb_top_route.rst
top_base_route_15,efb_top,3_place,-62.0,-179,,,,,,efb_top_route.rst
top_narrow_route_15,efb_top,3_place,-13.6,-19,,,,,,efb_top_route.rst
top_base_route_15,efb_top,4_cts,-178.6,,6.4,,,,,efb_top_route.rst
top_narrow_route_15,efb_top,4_cts,-79.2,,7.2,,,,,efb_top_route.rst
top_base_route_15,efb_top,5_2_route,,,,128,6,,,efb_top_route.rst
top_narrow_route_15,efb_top,5_2_route,,,,393,192,,,efb_top_route.rst
top_base_final_16,efb_top,6_final,-106.4,-20936,-7.3,,0,,,efb_top_route.rst
top_narrow_final_16,efb_top,6_final,-82.5,-1997,-17.6,,0,,,efb_top_route.rst
top_base_final_18,efb_top,6_final,-77.5,-3328,-14.1,,0,,,efb_top_route.rst
top_narrow_final_18,efb_top,6_final,-68.1,-8981,-24.4,,0,,,efb_top_route.rst
top_base_final_20,efb_top,6_final,-57.1,-1164,-8.3,,0,,,efb_top_route.rst
top_narrow_final_20,efb_top,6_final,-54.3,-948,7.1,,0,,,efb_top_route.rst
top_base_final_22,efb_top,6_final,10.9,0,6.25,,0,,,efb_top_route.rst
top_narrow_final_22,efb_top,6_final,10.5,0,5.76,,0,,,efb_top_route.rst
top_base_final_26,efb_top,6_final,11.1,0,10.2,,0,,,efb_top_route.rst
top_base_final_28,efb_top,6_final,10.8,0,10.5,14,0,,,efb_top_route.rst
top_narrow_final_28,efb_top,6_final,10.5,0,10.6,271,0,,,efb_top_route.rst
top_base_final_29,efb_top,6_final,11.6,0,8.2,14,0,,58881,efb_top_route.rst
top_narrow_final_29,efb_top,6_final,19.8,0,9.3,271,0,,59522,efb_top_route.rst
top_base_final_27,efb_top,3_place,30.5,0,,,,,,efb_top_route.rst
top_narrow_final_28,efb_top,3_place,51.4,0,,,,,,efb_top_route.rst
top_base_final_30,efb_top,6_final,21.3,0,-4.0,167,0,,,efb_top_signoff.rst
top_base_final_31,efb_top,6_final,0.3,0,8.7,78,0,,,efb_top_signoff.rst
top_narrow_final_31,efb_top,6_final,10.6,0,9.7,420,0,,,efb_top_signoff.rst
top_base_final_31,efb_top,3_place,59.2,0,,,,,,efb_top_signoff.rst
top_narrow_final_31,efb_top,3_place,38.5,0,,,,,,efb_top_signoff.rst
top_base_final_32,efb_top,6_final,9.1,0,7.1,30,0,,,efb_top_signoff.rst
top_narrow_final_32,efb_top,6_final,-8.9,-11.3,9.9,47,0,,,efb_top_signoff.rst
top_base_final_33,efb_top,6_final,-5.6,-7.1,10.0,66,0,,,efb_top_signoff.rst
top_narrow_final_33,efb_top,6_final,-0.6,-0.6,10.5,85,0,,,efb_top_signoff.rst
top_base_final_34,efb_top,6_final,14.2,0,10.1,39,0,7732,57736,efb_top_signoff.rst
top_narrow_final_34,efb_top,6_final,15.1,0,7.1,39,0,7565,56607,efb_top_signoff.rst
slice_final_03,efb_slice,6_final,24.8,0,-10.1,87,,,,efb_clock_sinks.rst
resolve_final_04,efb_resolve,6_final,14.0,0,,,,,,efb_clock_sinks.rst
slice_final_04,efb_slice,6_final,13.8,0,,46,,,,efb_clock_sinks.rst
resolve_final_05,efb_resolve,6_final,19.9,0,6.0,15,0,5764,17658,efb_clock_sinks.rst
slice_final_05,efb_slice,6_final,15.8,0,7.1,46,0,17582,43830,efb_clock_sinks.rst
resolve_final_06,efb_resolve,6_final,19.9,0,6.0,15,0,5764,17658,efb_clock_sinks.rst
top_base_final_35,efb_top,5_1_grt,,,,140,,,,efb_top_overflow.rst
top_narrow_final_35,efb_top,5_1_grt,,,,51,,,,efb_top_overflow.rst
top_base_final_36,efb_top,6_final,21.0,0,,88,,,,efb_top_overflow.rst
top_base_final_37,efb_top,5_1_grt,,,,174,,,,efb_top_overflow.rst
top_narrow_final_37,efb_top,5_1_grt,,,,231,,,,efb_top_overflow.rst
top_base_final_38,efb_top,6_final,6.1,0,10.4,88,,,,efb_top_overflow.rst
top_narrow_final_38,efb_top,6_final,20.8,0,9.5,89,,,,efb_top_overflow.rst
top_base_trial_40,efb_top,5_1_grt,,,,98,,,,efb_top_overflow.rst
top_base_final_40,efb_top,6_final,19.4,0,9.8,126,,,,efb_top_signoff.rst
top_narrow_final_40,efb_top,6_final,27.7,0,7.8,1223,0,,,efb_top_signoff.rst
top_base_final_41,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_41,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_42,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_42,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_44,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_44,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_45,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_45,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_46,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_46,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_47,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_47,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_48,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_48,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_49,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_50,efb_top,6_final,-153,,,,,,,efb_top_clock_corners.rst
top_base_final_51,efb_top,6_final,-69,,,,,,,efb_top_clock_corners.rst
top_base_final_52,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_52,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_53,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_narrow_final_53,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_final_54,efb_top,6_final,29.0,0,10.6,,,,,efb_top_clock_corners.rst
top_narrow_final_54,efb_top,6_final,,,,,,,,efb_top_clock_corners.rst
top_base_release_101,efb_top,6_final,16.2,0,10.0,151,,7430.1,54576,make_signoff.rst
top_narrow_release_101,efb_top,6_final,20.4,0,7.9,112,,7343.6,53750,make_signoff.rst
top_base_trunk_01,efb_top,6_final,12.1,0,7.1,,,,,ahb_fabric_reset.rst
top_narrow_trunk_01,efb_top,6_final,4.7,0,7.5,,,,,ahb_fabric_reset.rst
top_base_trunk_02,efb_top,6_final,14.0,0,7.2,,,,,ahb_fabric_reset.rst
top_narrow_trunk_02,efb_top,6_final,29.9,0,7.5,,,,,ahb_fabric_reset.rst
top_base_trunk_03,efb_top,6_final,19.0,0,7.5,149,,,,ahb_fabric_reset.rst
top_narrow_trunk_03,efb_top,6_final,18.9,0,7.5,114,,,,ahb_fabric_reset.rst
top_base_release_102,efb_top,6_final,19.0,0,9.3,149,,7155.1,50582,make_signoff.rst
top_narrow_release_102,efb_top,6_final,18.9,0,10.0,114,,7405.5,54290,make_signoff.rst
top_base_strip_01,efb_top,6_final,-0.7,-0.7,7.5,46,,,,efb_top_overflow.rst
top_narrow_strip_01,efb_top,6_final,5.8,0,7.5,43,,,,efb_top_overflow.rst
slice_pins_01,efb_slice,6_final,0.7,,,85,,,,efb_top_overflow.rst
top_base_release_103,efb_top,6_final,19.0,0,9.3,149,,7155.1,50582,make_signoff.rst
top_narrow_release_103,efb_top,6_final,18.9,0,10.0,114,,7405.5,54290,make_signoff.rst
