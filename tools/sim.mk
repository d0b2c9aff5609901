# Simulator (poppy) command lines, for the project's own simulations

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# Netlists run from X with the kit's cell models and their timing off.
SIM_GATE_OPTIONS = -nospecify

# $(1) file list, $(2) top module, $(3) log, $(4) more options and plusargs.
# poppy runs in four states and exits with 1 on $error or a failed
# assertion. The netlists and the RTL name no timescale.
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(4) > $(3) 2>&1
