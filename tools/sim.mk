SIM_RUN  := poppy sim --timescale 1ns/1ps --threads 3
SIM_TOP  := --top
SIM_SEED := --seed
