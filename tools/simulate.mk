# Simulator command for unit tests: $(call simulate,FILELIST,TOP,SEED,PLUSARGS)
SIM_TOOL ?= poppy
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)
