# Simulator commands (Poppy) for the gate-level power runs

POWER_SIM_THREADS ?= 1

# power_sim FILE_LIST TOPS ARGS: four-state run of a netlist with several tops; exits non-zero
# on $error, $fatal or a failed assertion
power_sim = $(SIM_TOOL) sim -f $(1) $(addprefix --top ,$(2)) -nospecify --threads $(POWER_SIM_THREADS) \
	--build-threads $(POWER_SIM_THREADS) $(3)

# power_activity FILE_LIST TOPS ARGS SAIF SCOPE FROM_PS TO_PS: the same run, writing the switching
# activity of SCOPE (dotted path) from FROM_PS to TO_PS as SAIF and stopping at TO_PS. The run
# ends on its time-out, which exits 1, so success is judged from the status file alone.
power_activity = $(call power_sim,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
	--activity-from $(6) -timeout $(7) --status $(4).status --status-ended; \
	test "$$(tail -1 $(4).status)" = "timeout $(7)" || \
	  { echo "activity run did not stop at $(7) ps: $$(tr '\n' ' ' < $(4).status)"; exit 1; }
