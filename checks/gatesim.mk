# Gate-level checks of a netlist: scan shift, four-state reset, MBIST from the register port

include tools/sim.mk

gatesim_default_goal := $(.DEFAULT_GOAL)

# The top Makefile already names the synthesized netlist NETLIST, so its value from there is not
# taken. These checks read the routed netlist unless NETLIST comes from the command line or the
# environment (make check_scan NETLIST=build/flow/7_detail_place.v). The netlist is never a make
# prerequisite here, because the top Makefile's synthesis rule would then try to build it.
NETLIST ?= build/flow/final/attitude_engine.v
GATESIM_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),build/flow/final/attitude_engine.v)
GATESIM_CHAINS ?= build/flow/scan_chains.txt
GATESIM_OUT ?= build/checks/gatesim
GATESIM_THREADS ?= 4

# Kit models, the RAMs in their functional form
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_CELLS := $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATESIM_RAM_CORES := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATESIM_RAMS := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
GATESIM_MODELS := $(GATESIM_CELLS) $(GATESIM_RAM_CORES) $(GATESIM_RAMS) \
	$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# The faulty runs take the sign-off's model of the two-port RAM and a faulty 256x64 model in place
# of the kit's, each listed alone
GATESIM_FAULTY_MODELS := $(GATESIM_CELLS) $(GATESIM_RAM_CORES) $(filter-out %2P_256x32_c2_bm_bist.v,$(GATESIM_RAMS)) \
	tb/faulty_sram_2p_256x32.sv checks/gatesim/faulty_sram_256x64.sv

# Faults in three macros: the testbench's stuck-at 1 in the lane 1 covariance RAM (macro 5), a
# stuck-at 1 in the geometry RAM (macro 8) and a coupling fault in residual buffer 1 (macro 10),
# whose victim is seen at its own address
GATESIM_FAULTS := +cov_fault=1:200:9:1 +stuck=u_geom_ram:200:37:1 '+coupling=g_ram[1].u_resid_ram:12:77:3'
GATESIM_FAULTS_SEEN := +expect=5:200,8:200,10:77
GATESIM_FAULTS_MOVED := +cov_fault=1:200:9:1 +stuck=u_geom_ram:201:37:1 '+coupling=g_ram[1].u_resid_ram:12:77:3'

# need FILES: stop when an input is missing
gatesim_need = for file in $(1); do [ -f "$$file" ] || { echo "FAIL: $$file is missing"; exit 1; }; done

# list FILE ENTRIES: write a file list
gatesim_list = printf '%s\n' $(2) > $(1)

# run LIST TOP ARGS LOG WORD: passes on exit 0 with "WORD PASS" as the last verdict
define gatesim_run
start=$$(date +%s); \
$(call simulate_netlist,$(1),$(2),+define+FUNCTIONAL --seed 1 $(3)) > $(4) 2>&1; status=$$?; \
verdict=$$(grep -E '^$(5) (PASS|FAIL)' $(4) | tail -1); \
echo "$${verdict:-no verdict} (exit $$status, $$(( $$(date +%s) - start )) s): see $(4)"; \
if [ $$status -ne 0 ] || [ "$${verdict%%:*}" != "$(5) PASS" ]; then grep -m 6 '^ERROR' $(4); exit 1; fi
endef

# expect_fail LIST TOP ARGS LOG WORD: passes only when the run ends in its own "WORD FAIL",
# not in a build error or a crash
define gatesim_expect_fail
start=$$(date +%s); \
$(call simulate_netlist,$(1),$(2),+define+FUNCTIONAL --seed 1 $(3)) > $(4) 2>&1; status=$$?; \
verdict=$$(grep -E '^$(5) (PASS|FAIL)' $(4) | tail -1); \
if [ $$status -ne 0 ] && [ "$${verdict%%:*}" = "$(5) FAIL" ]; then \
  echo "caught $(notdir $(basename $(4))) ($$(( $$(date +%s) - start )) s): $$verdict"; grep -m 1 '^ERROR' $(4); \
else echo "NOT CAUGHT $(notdir $(basename $(4))) (exit $$status): $${verdict:-no verdict}, see $(4)"; exit 1; fi
endef

.PHONY: gatesim_checks check_scan check_reset_x check_mbist gatesim_bad_inputs
.NOTPARALLEL: gatesim_checks gatesim_bad_inputs
check_scan check_reset_x check_mbist gatesim_bad_inputs: SIM_THREADS = $(GATESIM_THREADS)

# Every check runs, and the target fails if any did
gatesim_checks:
	@failed=""; \
	for check in check_scan check_reset_x check_mbist; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-level checks failed:$$failed"; exit 1; fi; \
	echo "gate-level checks passed on $(GATESIM_NETLIST)"

# Shift through all 16 chains at once, checked at scan_out and at every listed cell
check_scan: | $(GATESIM_OUT)
	@$(call gatesim_need,$(GATESIM_NETLIST) $(GATESIM_CHAINS))
	@python3 checks/gatesim/chain_table.py $(GATESIM_CHAINS) $(GATESIM_OUT)/scan_cells.svh --netlist $(GATESIM_NETLIST)
	@$(call gatesim_list,$(GATESIM_OUT)/scan.f,+incdir+$(GATESIM_OUT) $(GATESIM_MODELS) $(GATESIM_NETLIST) checks/gatesim/scan_shift_tb.sv)
	@$(call gatesim_run,$(GATESIM_OUT)/scan.f,scan_shift_tb,,$(GATESIM_OUT)/scan.log,SCAN)

# The testbench's reset check reads only ports, so it runs on the netlist as it is
check_reset_x: | $(GATESIM_OUT)
	@$(call gatesim_need,$(GATESIM_NETLIST))
	@$(call gatesim_list,$(GATESIM_OUT)/reset_x.f,$(GATESIM_MODELS) $(GATESIM_NETLIST) tb/reset_x_tb.sv)
	@$(call gatesim_run,$(GATESIM_OUT)/reset_x.f,reset_x_tb,,$(GATESIM_OUT)/reset_x.log,RESET X)

# A clean run, then the faulty RAM model with both faults found at their macros and addresses
check_mbist: | $(GATESIM_OUT)
	@$(call gatesim_need,$(GATESIM_NETLIST))
	@$(call gatesim_list,$(GATESIM_OUT)/mbist.f,$(GATESIM_MODELS) $(GATESIM_NETLIST) checks/gatesim/mbist_port_tb.sv)
	@$(call gatesim_list,$(GATESIM_OUT)/mbist_faulty.f,$(GATESIM_FAULTY_MODELS) $(GATESIM_NETLIST) checks/gatesim/mbist_port_tb.sv)
	@$(call gatesim_run,$(GATESIM_OUT)/mbist.f,mbist_port_tb,,$(GATESIM_OUT)/mbist_clean.log,MBIST)
	@$(call gatesim_run,$(GATESIM_OUT)/mbist_faulty.f,mbist_port_tb,$(GATESIM_FAULTS) $(GATESIM_FAULTS_SEEN),$(GATESIM_OUT)/mbist_faulty.log,MBIST)

# Each check must fail on a broken copy of the netlist, a misplaced fault, a missing netlist and
# one that does not compile. The copies are only worth anything when the netlist itself passes,
# so that runs first. The cells swapped are four apart, where a 0011 load alone is blind.
gatesim_bad_inputs: | $(GATESIM_OUT)
	@$(MAKE) --no-print-directory gatesim_checks || { echo "the netlist itself fails, so bad inputs prove nothing"; exit 1; }
	@python3 checks/gatesim/chain_table.py $(GATESIM_CHAINS) $(GATESIM_OUT)/scan_cells.svh
	@python3 checks/gatesim/edit_netlist.py $(GATESIM_NETLIST) $(GATESIM_OUT)/bad_swapped.v swap-cells $(GATESIM_CHAINS) 3 100 104
	@$(call gatesim_list,$(GATESIM_OUT)/bad_swapped.f,+incdir+$(GATESIM_OUT) $(GATESIM_MODELS) $(GATESIM_OUT)/bad_swapped.v checks/gatesim/scan_shift_tb.sv)
	@$(call gatesim_expect_fail,$(GATESIM_OUT)/bad_swapped.f,scan_shift_tb,,$(GATESIM_OUT)/bad_scan_swapped.log,SCAN)
	@python3 checks/gatesim/edit_netlist.py $(GATESIM_NETLIST) $(GATESIM_OUT)/bad_cut.v cut-chain $(GATESIM_CHAINS) 7 300
	@$(call gatesim_list,$(GATESIM_OUT)/bad_cut.f,+incdir+$(GATESIM_OUT) $(GATESIM_MODELS) $(GATESIM_OUT)/bad_cut.v checks/gatesim/scan_shift_tb.sv)
	@$(call gatesim_expect_fail,$(GATESIM_OUT)/bad_cut.f,scan_shift_tb,,$(GATESIM_OUT)/bad_scan_cut.log,SCAN)
	@python3 checks/gatesim/edit_netlist.py $(GATESIM_NETLIST) $(GATESIM_OUT)/bad_short.v bypass-cell $(GATESIM_CHAINS) 12 450
	@$(call gatesim_list,$(GATESIM_OUT)/bad_short.f,+incdir+$(GATESIM_OUT) $(GATESIM_MODELS) $(GATESIM_OUT)/bad_short.v checks/gatesim/scan_shift_tb.sv)
	@$(call gatesim_expect_fail,$(GATESIM_OUT)/bad_short.f,scan_shift_tb,,$(GATESIM_OUT)/bad_scan_short.log,SCAN)
	@python3 checks/gatesim/edit_netlist.py $(GATESIM_NETLIST) $(GATESIM_OUT)/bad_reset.v drop-reset reg_ack
	@$(call gatesim_list,$(GATESIM_OUT)/bad_reset.f,$(GATESIM_MODELS) $(GATESIM_OUT)/bad_reset.v tb/reset_x_tb.sv)
	@$(call gatesim_expect_fail,$(GATESIM_OUT)/bad_reset.f,reset_x_tb,,$(GATESIM_OUT)/bad_reset_x.log,RESET X)
	@$(call gatesim_list,$(GATESIM_OUT)/bad_mbist.f,$(GATESIM_FAULTY_MODELS) $(GATESIM_NETLIST) checks/gatesim/mbist_port_tb.sv)
	@$(call gatesim_expect_fail,$(GATESIM_OUT)/bad_mbist.f,mbist_port_tb,$(GATESIM_FAULTS_MOVED) $(GATESIM_FAULTS_SEEN),$(GATESIM_OUT)/bad_mbist_moved.log,MBIST)
	@rm -f $(GATESIM_OUT)/missing.v
	@if $(MAKE) --no-print-directory check_reset_x NETLIST=$(GATESIM_OUT)/missing.v GATESIM_OUT=$(GATESIM_OUT)/bad_netlist; then \
	  echo "NOT CAUGHT missing netlist"; exit 1; else echo "caught missing netlist"; fi
	@head -n 2000 $(GATESIM_NETLIST) > $(GATESIM_OUT)/truncated.v
	@if $(MAKE) --no-print-directory check_reset_x NETLIST=$(GATESIM_OUT)/truncated.v GATESIM_OUT=$(GATESIM_OUT)/bad_netlist; then \
	  echo "NOT CAUGHT truncated netlist"; exit 1; else echo "caught truncated netlist"; fi

$(GATESIM_OUT):
	mkdir -p $@

.DEFAULT_GOAL := $(gatesim_default_goal)
