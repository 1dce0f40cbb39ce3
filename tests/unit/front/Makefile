# Front-end unit tests: dump input, accumulators, discriminator and residual buffers
#   make -C tests/unit/front            runs the arithmetic check and every seed
#   make -C tests/unit/front selftest   shows that a wrong expected word fails the bench

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/front
PDK_ROOT ?= /opt/pdk
SEEDS ?= 1 2 3 4

include $(ROOT)/tools/sim.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram/verilog
CELLS := $(KIT)/sg13g2_stdcell/verilog

UNITS := attitude_pkg clock_gate mbist_collar sram_1p_256x48 sram_1p_256x64 dump_input \
	accumulator cordic_vectoring discriminator residual_buffer
RTL := $(UNITS:%=$(ROOT)/rtl/%.sv)
MODELS := $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH := $(CURDIR)/tb_front.sv

ARITH := cordic_vectoring discriminator

.PHONY: all selftest clean
.SECONDARY:
all: $(BUILD)/arith.pass $(SEEDS:%=$(BUILD)/seed%.pass)

# Full-range check of the discriminator alone
$(BUILD)/arith.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' $(ARITH:%=$(ROOT)/rtl/%.sv) $(CURDIR)/tb_arith.sv > $@

$(BUILD)/arith.txt: gen_arith.py $(ROOT)/model/arith.py
	mkdir -p $(BUILD)
	python3 gen_arith.py --out $@

$(BUILD)/arith.pass: $(BUILD)/arith.txt $(BUILD)/arith.f tb_arith.sv $(ARITH:%=$(ROOT)/rtl/%.sv)
	rm -f $@
	$(call simulate,$(BUILD)/arith.f,tb_arith,+vectors=$<) > $(BUILD)/arith.log 2>&1 \
		|| (tail -20 $(BUILD)/arith.log; exit 1)
	grep -q '^PASS' $(BUILD)/arith.log || (tail -20 $(BUILD)/arith.log; exit 1)
	grep '^arith:' $(BUILD)/arith.log
	touch $@

$(BUILD)/files.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(RTL) $(MODELS) \
		-v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v $(BENCH) > $@

$(BUILD)/seed%.txt: gen_vectors.py $(ROOT)/model/arith.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py --seed $* --out $@

$(BUILD)/seed%.pass: $(BUILD)/seed%.txt $(BUILD)/files.f $(BENCH) $(RTL)
	rm -f $@
	$(call simulate,$(BUILD)/files.f,tb_front,+vectors=$<) > $(BUILD)/seed$*.log 2>&1 \
		|| (tail -20 $(BUILD)/seed$*.log; exit 1)
	grep -q '^PASS' $(BUILD)/seed$*.log || (tail -20 $(BUILD)/seed$*.log; exit 1)
	grep '^front:' $(BUILD)/seed$*.log
	touch $@

# One expected word is changed by one bit, and the bench must report it. Then the expected
# flags take sums exactly at the power floor as gated, and the bench must report that too, as
# must the discriminator's bench when its expected keep bits are wrong at the floor.
selftest: $(BUILD)/seed1.txt $(BUILD)/files.f $(BUILD)/arith.f
	python3 corrupt_vector.py $(BUILD)/seed1.txt $(BUILD)/corrupt.txt
	if $(call simulate,$(BUILD)/files.f,tb_front,+vectors=$(BUILD)/corrupt.txt) \
		> $(BUILD)/corrupt.log 2>&1; then \
		echo "bench passed a wrong expected word"; exit 1; fi
	grep -q 'expected' $(BUILD)/corrupt.log
	grep 'ERROR' $(BUILD)/corrupt.log | head -1
	@echo "selftest: the bench failed on the wrong expected word, as it must"
	python3 gen_vectors.py --seed 1 --wrong-floor --out $(BUILD)/wrong_floor.txt
	if $(call simulate,$(BUILD)/files.f,tb_front,+vectors=$(BUILD)/wrong_floor.txt) \
		> $(BUILD)/wrong_floor.log 2>&1; then \
		echo "bench passed flags that gate sums at the floor"; exit 1; fi
	grep -q 'flags .*expected' $(BUILD)/wrong_floor.log
	grep 'ERROR' $(BUILD)/wrong_floor.log | head -1
	@echo "selftest: the bench failed on flags that gate sums at the floor, as it must"
	python3 gen_arith.py --wrong-floor --out $(BUILD)/arith_wrong_floor.txt
	if $(call simulate,$(BUILD)/arith.f,tb_arith,+vectors=$(BUILD)/arith_wrong_floor.txt) \
		> $(BUILD)/arith_wrong_floor.log 2>&1; then \
		echo "discriminator bench passed wrong keep bits"; exit 1; fi
	grep -q 'keep' $(BUILD)/arith_wrong_floor.log
	grep 'ERROR' $(BUILD)/arith_wrong_floor.log | head -1
	@echo "selftest: the discriminator bench failed on keep bits wrong at the floor, as it must"

clean:
	rm -rf $(BUILD)
