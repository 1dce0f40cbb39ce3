# Simulator commands (Poppy), for the unit tests and the testbench

SIM_TOOL ?= poppy
SIM_THREADS ?= 2

# simulate FILE_LIST TOP PLUSARGS: four-state RTL simulation; exits non-zero on $error,
# $fatal or a failed assertion
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3)

# simulate_netlist FILE_LIST TOP PLUSARGS: four-state gate-level simulation with the kit's cell
# models and no timing, so a netlist starts from X; the build keeps to SIM_THREADS as well
simulate_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)
