VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4
VERILATOR_RUN_FLAGS := +verilator+quiet

SIM ?= poppy
SIM_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads 4
SIM_RUN = $(SIM) sim $(SIM_FLAGS)
