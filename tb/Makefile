# Four-state reset check and single testbench runs on the RTL; logs in build/tb
ROOT := $(abspath ..)
OUT := $(ROOT)/build/tb
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

include $(ROOT)/tools/sim.mk

RTL_FILES := $(shell python3 $(ROOT)/scripts/rtl_files.py)

# The macros in their functional form, and the kit cells that the RTL instantiates
KIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: reset-x bench
reset-x: | $(OUT)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(ROOT)/,$(RTL_FILES) tb/reset_x_tb.sv) > $(OUT)/reset_x.f
	@cd $(ROOT) && $(call simulate,$(OUT)/reset_x.f,reset_x_tb,+define+FUNCTIONAL --seed 1) > $(OUT)/reset_x.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^RESET X (PASS|FAIL)' $(OUT)/reset_x.log | tail -1); \
	echo "$${verdict:-no verdict} (exit $$status): see $(OUT)/reset_x.log"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "RESET X PASS" ]

$(OUT):
	mkdir -p $@

# One testbench run in the four-state simulator with the root clock gate rules, for example
# make -C tb bench TEST=idle. The bench's own two-port RAM takes the place of the kit's wrapper,
# as in the sign-off's runs.
TEST ?= full_load
ARGS ?=
BENCH_MODELS := $(filter-out %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(KIT_MODELS))
BENCH_LOG = $(OUT)/bench_$(TEST).log

bench: | $(OUT)
	@printf '%s\n' $(BENCH_MODELS) +incdir+$(ROOT)/tb \
	  $(addprefix $(ROOT)/,$(RTL_FILES) tb/faulty_sram_2p_256x32.sv tb/attitude_engine_tb.sv tb/clock_rules.sv) > $(OUT)/bench.f
	@cd $(ROOT) && $(call simulate,$(OUT)/bench.f,attitude_engine_tb,+define+FUNCTIONAL --seed 1 +test=$(TEST) $(ARGS)) > $(BENCH_LOG) 2>&1; \
	status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOG) | tail -1); \
	echo "$${verdict:-no verdict} (exit $$status): see $(BENCH_LOG)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_LOG)
