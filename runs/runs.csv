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
