# Four-state reset check of the RTL; logs in build/tb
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

.PHONY: reset-x
reset-x: | $(OUT)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(ROOT)/,$(RTL_FILES) tb/reset_x_tb.sv) > $(OUT)/reset_x.f
	@cd $(ROOT) && $(call simulate,$(OUT)/reset_x.f,reset_x_tb,+define+FUNCTIONAL --seed 1) > $(OUT)/reset_x.log 2>&1; \
	status=$$?; verdict=$$(grep -E '^RESET X (PASS|FAIL)' $(OUT)/reset_x.log | tail -1); \
	echo "$${verdict:-no verdict} (exit $$status): see $(OUT)/reset_x.log"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "RESET X PASS" ]

$(OUT):
	mkdir -p $@
