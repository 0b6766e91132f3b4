SIM_RUN  := poppy sim --timescale 1ns/1ps --threads 3
SIM_TOP  := --top
SIM_SEED := --seed

# GATE-LEVEL RUNS
# Netlists run from X with the cell models' timing paths and checks off.
SIM_GATES  := -nospecify
SIM_DEFINE := +define+
