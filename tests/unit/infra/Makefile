# Unit tests of the register port, MBIST and RAM wrappers; logs in build/unit/infra
ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/unit/infra
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SIM_THREADS := 1
include $(ROOT)/tools/sim.mk

abs = $(foreach f,$(1),$(if $(filter /%,$(f)),$(f),$(ROOT)/$(f)))

REGISTER_FILES := rtl/attitude_pkg.sv rtl/synchronizer.sv rtl/reset_sync.sv rtl/clock_gate.sv \
	rtl/register_host.sv rtl/register_core.sv rtl/register_port.sv \
	rtl/predictor_bank.sv rtl/filter_bank.sv rtl/channel_bank.sv rtl/residual_bank.sv \
	tests/unit/infra/register_port_tb.sv $(STDCELL)/sg13g2_udp.v

MBIST_FILES := rtl/attitude_pkg.sv rtl/mbist_collar.sv rtl/sram_1p_256x48.sv \
	rtl/sram_1p_256x64.sv rtl/sram_2p_256x32.sv rtl/mbist.sv \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/unit/infra/faulty_macros.sv tests/unit/infra/mbist_tb.sv

RTL_ALL = $(sort $(wildcard $(ROOT)/rtl/*.sv))
TOP_FILES = $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL)) \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tests/unit/infra/faulty_macros.sv $(STDCELL)/sg13g2_udp.v tests/unit/infra/top_tb.sv

# Register port at six random clock ratios
REGISTER_RUNS := $(foreach s,1 2 3 4 5 6,register_seed$(s))

# MBIST: clean, then one fault of each kind located by macro, address and port
MBIST_RUNS := mbist_clean mbist_stuck0 mbist_stuck1 mbist_coupling_down mbist_coupling_up mbist_idempotent mbist_port_b \
	mbist_owner_in_time
mbist_clean_ARGS :=
mbist_stuck0_ARGS := +fault_path=g_macro[2]. +fault_kind=stuck +fault_addr=77 +fault_bit=5 +fault_value=0 +expect=fail +expect_macro=2 +expect_addr=77
mbist_stuck1_ARGS := +fault_path=g_macro[4]. +fault_kind=stuck +fault_addr=0 +fault_bit=31 +fault_value=1 +expect=fail +expect_macro=4 +expect_addr=0
mbist_coupling_down_ARGS := +fault_path=g_macro[8]. +fault_kind=coupling +fault_aggressor=200 +fault_addr=30 +fault_bit=40 +expect=fail +expect_macro=8 +expect_addr=30
mbist_coupling_up_ARGS := +fault_path=g_macro[9]. +fault_kind=coupling +fault_aggressor=10 +fault_addr=130 +fault_bit=63 +expect=fail +expect_macro=9 +expect_addr=130
# Seen first by the last element, whose reads come at every other cycle
mbist_idempotent_ARGS := +fault_path=g_macro[6]. +fault_kind=idempotent +fault_aggressor=3 +fault_addr=200 +fault_bit=9 +fault_value=1 +expect=fail +expect_macro=6 +expect_addr=200
mbist_port_b_ARGS := +fault_path=g_macro[5]. +fault_kind=port_b_read +fault_addr=100 +fault_bit=3 +fault_value=1 +expect=fail +expect_macro=5 +expect_addr=100 +expect_port_b=1
mbist_owner_in_time_ARGS := +owner_delay=4

# Whole engine: window and MBIST through the register port, clean and with a faulty RAM
TOP_RUNS := top_clean top_stuck top_coupling
top_clean_ARGS :=
top_stuck_ARGS := +fault_path=g_acc[2]. +fault_kind=stuck +fault_addr=77 +fault_bit=5 +fault_value=0 +expect_macro=2 +expect_addr=77
top_coupling_ARGS := +fault_path=u_nco_stage +fault_kind=coupling +fault_aggressor=3 +fault_addr=9 +fault_bit=60 +expect_macro=7 +expect_addr=9

# Bad inputs: each check must fail on one
BAD_RUNS := bad_register_read_data bad_register_hold_reset bad_register_ack_in_reset bad_register_shared_read \
	bad_register_req_clear \
	bad_mbist_fault_unseen bad_mbist_wrong_address bad_mbist_missing_fault bad_mbist_owner_late \
	bad_mbist_window_drop bad_top_fault_unseen
bad_register_read_data_ARGS := +seed=1 +fault=read_data
bad_register_hold_reset_ARGS := +seed=3 +fault=hold_reset
bad_register_ack_in_reset_ARGS := +seed=1 +fault=ack_in_reset
bad_register_shared_read_ARGS := +seed=2 +fault=shared_read
bad_register_req_clear_ARGS := +seed=1 +fault=req_clear
bad_mbist_fault_unseen_ARGS := +fault_path=g_macro[2]. +fault_kind=stuck +fault_addr=77 +fault_bit=5 +fault_value=0 +expect=clean
bad_mbist_wrong_address_ARGS := +fault_path=g_macro[2]. +fault_kind=stuck +fault_addr=77 +fault_bit=5 +fault_value=0 +expect=fail +expect_macro=2 +expect_addr=78
bad_mbist_missing_fault_ARGS := +expect=fail +expect_macro=3 +expect_addr=1
bad_mbist_owner_late_ARGS := +owner_delay=7
bad_mbist_window_drop_ARGS := +window_drop
bad_top_fault_unseen_ARGS := +fault_path=g_acc[2]. +fault_kind=stuck +fault_addr=77 +fault_bit=5 +fault_value=0

.PHONY: all clean FORCE
all: $(addprefix $(OUT)/,$(addsuffix .pass,$(REGISTER_RUNS) $(MBIST_RUNS) $(TOP_RUNS) $(BAD_RUNS)))
	@echo "infra unit tests: $(words $(REGISTER_RUNS) $(MBIST_RUNS) $(TOP_RUNS)) runs passed, $(words $(BAD_RUNS)) bad inputs caught"

$(OUT)/register.f: $(call abs,$(REGISTER_FILES)) | $(OUT)
	@printf '%s\n' $(call abs,$(REGISTER_FILES)) '-v $(STDCELL)/sg13g2_stdcell.v' > $@

$(OUT)/mbist.f: $(call abs,$(MBIST_FILES)) | $(OUT)
	@printf '%s\n' $(call abs,$(MBIST_FILES)) > $@

$(OUT)/top.f: FORCE | $(OUT)
	@printf '%s\n' $(call abs,$(TOP_FILES)) '-v $(STDCELL)/sg13g2_stdcell.v' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A run passes only when it exits 0 and its last verdict is UNIT PASS
define expect_pass
	@cd $(ROOT) && $(call simulate,$(1),$(2),--seed 1 $(3)) > $(4).log 2>&1; \
	status=$$?; verdict=$$(grep -E '^UNIT (PASS|FAIL)' $(4).log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^UNIT PASS'; then touch $(4).pass; echo "pass $(notdir $(4))"; \
	else echo "FAIL $(notdir $(4)) (exit $$status): see $(4).log"; exit 1; fi
endef

# A bad input passes only when the run ends in its own UNIT FAIL, not in a crash or a build error
define expect_fail
	@cd $(ROOT) && $(call simulate,$(1),$(2),--seed 1 $(3)) > $(4).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'UNIT FAIL' $(4).log && ! grep -q '^UNIT PASS' $(4).log; then touch $(4).pass; echo "caught $(notdir $(4))"; \
	else echo "NOT CAUGHT $(notdir $(4)) (exit $$status): see $(4).log"; exit 1; fi
endef

$(OUT)/register_seed%.pass: $(OUT)/register.f
	$(call expect_pass,$<,register_port_tb,-nospecify +seed=$*,$(OUT)/register_seed$*)

$(OUT)/mbist_%.pass: $(OUT)/mbist.f
	$(call expect_pass,$<,mbist_tb,$(mbist_$*_ARGS),$(OUT)/mbist_$*)

$(OUT)/top_%.pass: $(OUT)/top.f $(call abs,$(TOP_FILES))
	$(call expect_pass,$<,top_tb,-nospecify $(top_$*_ARGS),$(OUT)/top_$*)

$(OUT)/bad_top_%.pass: $(OUT)/top.f
	$(call expect_fail,$<,top_tb,-nospecify $(bad_top_$*_ARGS),$(OUT)/bad_top_$*)

$(OUT)/bad_register_%.pass: $(OUT)/register.f
	$(call expect_fail,$<,register_port_tb,-nospecify $(bad_register_$*_ARGS),$(OUT)/bad_register_$*)

$(OUT)/bad_mbist_%.pass: $(OUT)/mbist.f
	$(call expect_fail,$<,mbist_tb,$(bad_mbist_$*_ARGS),$(OUT)/bad_mbist_$*)

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
