# FOUR-STATE SIMULATOR
# The simulator runs in four states by default and exits 1 on $error.
XCHECK_SIM := poppy sim --timescale 1ns/1ps --threads 3
XCHECK_SIM_TOP := --top
XCHECK_GATES := -nospecify
