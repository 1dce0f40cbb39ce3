# Unit tests of the sequencer, predictor, NCO stage and state output; logs in build/unit/back
ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/unit/back
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SIM_THREADS := 1
include $(ROOT)/tools/sim.mk

MACRO_FILES := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RAM_FILES := rtl/attitude_pkg.sv rtl/mbist_collar.sv rtl/sram_1p_256x64.sv

SEQUENCER_FILES := rtl/attitude_pkg.sv rtl/sequencer.sv tests/unit/back/tb_sequencer.sv
STATE_FILES := rtl/attitude_pkg.sv rtl/state_output.sv tests/unit/back/tb_state_output.sv
NCO_FILES := $(RAM_FILES) rtl/shared_multiplier.sv rtl/nco_stage.sv tests/unit/back/tb_nco_stage.sv
PREDICTOR_FILES := $(RAM_FILES) rtl/shared_multiplier.sv rtl/cordic_rotation.sv \
	rtl/geometry_predictor.sv tests/unit/back/tb_geometry_predictor.sv
BACK_FILES := $(RAM_FILES) rtl/shared_multiplier.sv rtl/cordic_rotation.sv rtl/geometry_predictor.sv \
	rtl/nco_stage.sv rtl/sequencer.sv rtl/state_output.sv tests/unit/back/tb_back.sv

RUNS := sequencer_seed1 sequencer_seed2 state_seed1 state_seed2 nco predictor back
BAD_RUNS := bad_nco bad_nco_correction bad_predictor bad_sequencer bad_enable_strobe bad_back

.PHONY: all clean
all: $(addprefix $(OUT)/,$(addsuffix .pass,$(RUNS) $(BAD_RUNS)))
	@echo "back unit tests: $(words $(RUNS)) runs passed, $(words $(BAD_RUNS)) bad inputs caught"

# Expected values from the reference model, and a copy with one value altered
$(OUT)/vectors/nco_meta.txt: gen_vectors.py $(ROOT)/model/arith.py | $(OUT)
	python3 gen_vectors.py $(OUT)/vectors

$(OUT)/bad/nco_meta.txt: gen_vectors.py $(ROOT)/model/arith.py | $(OUT)
	python3 gen_vectors.py $(OUT)/bad --corrupt

$(OUT)/bad_correction/nco_meta.txt: gen_vectors.py $(ROOT)/model/arith.py | $(OUT)
	python3 gen_vectors.py $(OUT)/bad_correction --corrupt correction

define file_list
	@printf '%s\n' $(patsubst rtl/%,$(ROOT)/rtl/%,$(patsubst tests/%,$(ROOT)/tests/%,$(1))) > $(2)
endef

$(OUT)/sequencer.f: $(addprefix $(ROOT)/,$(SEQUENCER_FILES)) | $(OUT)
	$(call file_list,$(SEQUENCER_FILES),$@)

$(OUT)/state.f: $(addprefix $(ROOT)/,$(STATE_FILES)) | $(OUT)
	$(call file_list,$(STATE_FILES),$@)

$(OUT)/nco.f: $(addprefix $(ROOT)/,$(NCO_FILES)) | $(OUT)
	$(call file_list,$(MACRO_FILES) $(NCO_FILES),$@)

$(OUT)/predictor.f: $(addprefix $(ROOT)/,$(PREDICTOR_FILES)) | $(OUT)
	$(call file_list,$(MACRO_FILES) $(PREDICTOR_FILES),$@)

$(OUT)/back.f: $(addprefix $(ROOT)/,$(BACK_FILES)) | $(OUT)
	$(call file_list,$(MACRO_FILES) $(BACK_FILES),$@)

# A run passes only when it exits 0 and its last verdict is UNIT PASS
define expect_pass
	@cd $(ROOT) && $(call simulate,$(1),$(2),-DFUNCTIONAL --seed 1 $(3)) > $(4).log 2>&1; \
	status=$$?; verdict=$$(grep -E '^UNIT (PASS|FAIL)' $(4).log | tail -1); \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^UNIT PASS'; then touch $(4).pass; echo "pass $(notdir $(4)): $$verdict"; \
	else echo "FAIL $(notdir $(4)) (exit $$status): see $(4).log"; exit 1; fi
endef

# A bad input passes only when the run ends in its own UNIT FAIL, not in a crash or a build error
define expect_fail
	@cd $(ROOT) && $(call simulate,$(1),$(2),-DFUNCTIONAL --seed 1 $(3)) > $(4).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'UNIT FAIL' $(4).log && ! grep -q '^UNIT PASS' $(4).log; then touch $(4).pass; echo "caught $(notdir $(4))"; \
	else echo "NOT CAUGHT $(notdir $(4)) (exit $$status): see $(4).log"; exit 1; fi
endef

$(OUT)/sequencer_seed%.pass: $(OUT)/sequencer.f
	$(call expect_pass,$<,tb_sequencer,+seed=$*,$(OUT)/sequencer_seed$*)

$(OUT)/state_seed%.pass: $(OUT)/state.f
	$(call expect_pass,$<,tb_state_output,+seed=$*,$(OUT)/state_seed$*)

$(OUT)/nco.pass: $(OUT)/nco.f $(OUT)/vectors/nco_meta.txt
	$(call expect_pass,$<,tb_nco_stage,+vectors=$(OUT)/vectors,$(OUT)/nco)

$(OUT)/predictor.pass: $(OUT)/predictor.f $(OUT)/vectors/nco_meta.txt
	$(call expect_pass,$<,tb_geometry_predictor,+vectors=$(OUT)/vectors,$(OUT)/predictor)

$(OUT)/back.pass: $(OUT)/back.f $(OUT)/vectors/nco_meta.txt
	$(call expect_pass,$<,tb_back,+vectors=$(OUT)/vectors,$(OUT)/back)

$(OUT)/bad_back.pass: $(OUT)/back.f $(OUT)/bad/nco_meta.txt
	$(call expect_fail,$<,tb_back,+vectors=$(OUT)/bad,$(OUT)/bad_back)

$(OUT)/bad_nco.pass: $(OUT)/nco.f $(OUT)/bad/nco_meta.txt
	$(call expect_fail,$<,tb_nco_stage,+vectors=$(OUT)/bad,$(OUT)/bad_nco)

$(OUT)/bad_nco_correction.pass: $(OUT)/nco.f $(OUT)/bad_correction/nco_meta.txt
	$(call expect_fail,$<,tb_nco_stage,+vectors=$(OUT)/bad_correction,$(OUT)/bad_nco_correction)

$(OUT)/bad_predictor.pass: $(OUT)/predictor.f $(OUT)/bad/nco_meta.txt
	$(call expect_fail,$<,tb_geometry_predictor,+vectors=$(OUT)/bad,$(OUT)/bad_predictor)

$(OUT)/bad_sequencer.pass: $(OUT)/sequencer.f
	$(call expect_fail,$<,tb_sequencer,+seed=1 +fault=late_request,$(OUT)/bad_sequencer)

$(OUT)/bad_enable_strobe.pass: $(OUT)/sequencer.f
	$(call expect_fail,$<,tb_sequencer,+seed=1 +fault=enable_strobe,$(OUT)/bad_enable_strobe)

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
