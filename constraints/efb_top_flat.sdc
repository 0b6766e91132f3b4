# PARTITION MACROS
# Read after the top's SDC of either mode when all levels are timed flat. The
# SRAMs inside the partitions have a typical view only, so they take twice
# the derate of the cells, as in their own partitions' SDCs.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
