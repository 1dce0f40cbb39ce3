# Filter engine unit test: bit-exact x and P and the cycle count against the model
#   make -C tests/unit/filter                 every seed with the package's LANES
#   make -C tests/unit/filter LANES=3         the same with another lane count
#   make -C tests/unit/filter selftest        a wrong expected value must fail the bench

ROOT := $(abspath ../../..)
PDK_ROOT ?= /opt/pdk
SEEDS ?= 1 2 3
EXTREME_SEEDS ?= 3
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' $(ROOT)/rtl/attitude_pkg.sv)
BUILD := $(ROOT)/build/unit/filter/lanes$(LANES)

include $(ROOT)/tools/sim.mk

SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNITS := filter_pkg filter_tables lane_multiplier reciprocal vector_registers mbist_collar sram_2p_256x32 \
	filter_lane filter_engine
RTL := $(UNITS:%=$(ROOT)/rtl/%.sv)
MODELS := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := $(CURDIR)/tb_filter.sv
PACKAGE := $(BUILD)/attitude_pkg.sv

.PHONY: all selftest clean
.SECONDARY:
all: $(SEEDS:%=$(BUILD)/seed%.pass)

# The package with the lane count under test
$(PACKAGE): $(ROOT)/rtl/attitude_pkg.sv
	mkdir -p $(BUILD)
	sed 's/parameter int LANES = [0-9]/parameter int LANES = $(LANES)/' $< > $@

$(BUILD)/files.f: Makefile $(PACKAGE)
	printf '%s\n' +define+FUNCTIONAL $(PACKAGE) $(RTL) $(MODELS) $(BENCH) > $@

$(BUILD)/seed%.txt: gen_vectors.py $(PACKAGE) $(ROOT)/model/arith.py $(ROOT)/model/schedule.py
	python3 gen_vectors.py --seed $* $(if $(filter $*,$(EXTREME_SEEDS)),--extreme) --package $(PACKAGE) --out $@

$(BUILD)/seed%.pass: $(BUILD)/seed%.txt $(BUILD)/files.f $(BENCH) $(RTL)
	rm -f $@
	$(call simulate,$(BUILD)/files.f,tb_filter,+vectors=$<) > $(BUILD)/seed$*.log 2>&1 \
		|| (tail -20 $(BUILD)/seed$*.log; exit 1)
	grep -q '^PASS' $(BUILD)/seed$*.log || (tail -20 $(BUILD)/seed$*.log; exit 1)
	grep '^filter:\|^PASS' $(BUILD)/seed$*.log
	touch $@

# A wrong expected cycle count and a wrong covariance word must each fail the bench
selftest: $(BUILD)/seed1.txt $(BUILD)/files.f
	tac $(BUILD)/seed1.txt | awk '!done && /^expect_cycles/ {$$2 = $$2 + 1; done = 1} {print}' | tac > $(BUILD)/wrong_cycles.txt
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
		k = next(i for i, line in enumerate(lines) if line.startswith("expect_cov 1 7 ")); \
		f = lines[k].split(); f[3] = "%08x" % (int(f[3], 16) ^ 1); lines[k] = " ".join(f); \
		open(sys.argv[2], "w").write("\n".join(lines))' $(BUILD)/seed1.txt $(BUILD)/wrong_cov.txt
	for wrong in cycles cov; do \
		if $(call simulate,$(BUILD)/files.f,tb_filter,+vectors=$(BUILD)/wrong_$$wrong.txt) \
			> $(BUILD)/wrong_$$wrong.log 2>&1; then \
			echo "bench passed a wrong expected $$wrong value"; exit 1; fi; \
		grep -m1 'seen' $(BUILD)/wrong_$$wrong.log || exit 1; \
	done
	@echo "selftest: the bench failed on each wrong expected value, as it must"

clean:
	rm -rf $(ROOT)/build/unit/filter
