# Partition testbench in Poppy, and in Verilator as sign-off builds it
PYTHON ?= python3
PART_BENCH_DIR := build/part_bench
PART_BENCH_TOP := idg_part_tb
PART_BENCH_PERIOD := 0.937
PART_BENCH_TESTS := workload scale_taper full_scale framing stall reset
PART_BENCH_SEED ?= 1
PART_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/icg_model.v

# a run passes on its BENCH PASS line with no miss or error reported
part_bench_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|MISS' $(1)

# design and bench sources, as designs/idg_part.json lists them
PART_BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/idg_part.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: sim-part $(addprefix sim-part-,$(PART_BENCH_TESTS)) sim-part-reset-random
.PHONY: vsim-part $(addprefix vsim-part-,$(PART_BENCH_TESTS)) vsim-part-reset-random

$(PART_BENCH_DIR)/files.f: designs/idg_part.json
	mkdir -p $(PART_BENCH_DIR)
	printf '%s\n' $(PART_MACRO_MODELS) $(PART_BENCH_SOURCES) > $@

sim-part: $(addprefix sim-part-,$(PART_BENCH_TESTS)) sim-part-reset-random

$(addprefix sim-part-,$(PART_BENCH_TESTS)): sim-part-%: $(PART_BENCH_DIR)/files.f
	poppy sim -f $(PART_BENCH_DIR)/files.f --top $(PART_BENCH_TOP) --seed $(PART_BENCH_SEED) \
	    +test=$* +seed=$(PART_BENCH_SEED) +period_ns=$(PART_BENCH_PERIOD) | tee $(PART_BENCH_DIR)/poppy_$*.log
	$(call part_bench_verdict,$(PART_BENCH_DIR)/poppy_$*.log)

sim-part-reset-random: $(PART_BENCH_DIR)/files.f
	poppy sim -f $(PART_BENCH_DIR)/files.f --top $(PART_BENCH_TOP) --seed 5 \
	    --two-state=random:5 --two-state-module idg_part \
	    +test=reset +seed=5 +period_ns=$(PART_BENCH_PERIOD) | tee $(PART_BENCH_DIR)/poppy_reset_random.log
	$(call part_bench_verdict,$(PART_BENCH_DIR)/poppy_reset_random.log)

$(PART_BENCH_DIR)/verilator/V$(PART_BENCH_TOP): $(PART_BENCH_DIR)/files.f $(PART_BENCH_SOURCES) $(PART_MACRO_MODELS)
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(PART_BENCH_TOP) \
	    -Mdir $(PART_BENCH_DIR)/verilator -f $(PART_BENCH_DIR)/files.f

vsim-part: $(addprefix vsim-part-,$(PART_BENCH_TESTS)) vsim-part-reset-random

$(addprefix vsim-part-,$(PART_BENCH_TESTS)): vsim-part-%: $(PART_BENCH_DIR)/verilator/V$(PART_BENCH_TOP)
	$< +test=$* +seed=$(PART_BENCH_SEED) +period_ns=$(PART_BENCH_PERIOD) | tee $(PART_BENCH_DIR)/verilator_$*.log
	$(call part_bench_verdict,$(PART_BENCH_DIR)/verilator_$*.log)

vsim-part-reset-random: $(PART_BENCH_DIR)/verilator/V$(PART_BENCH_TOP)
	$< +test=reset +seed=5 +verilator+rand+reset+2 +period_ns=$(PART_BENCH_PERIOD) | tee $(PART_BENCH_DIR)/verilator_reset_random.log
	$(call part_bench_verdict,$(PART_BENCH_DIR)/verilator_reset_random.log)
