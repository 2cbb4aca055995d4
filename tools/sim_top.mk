# Top testbench runs on the Poppy simulator

POPPY ?= poppy
SIM_TOP_DIR := build/sim_top
SIM_TOP_SEED ?= 1
SIM_TOP_TESTS := workload origin sequence core_reset noc_reset reset_length flush_rate load_length \
	order_entry range_behind reset_skew rate
SIM_TOP_PERIOD := 0.937

# random start state for the reset length run, as Verilator's rand-reset gives it
SIM_TOP_OPTIONS_reset_length := --two-state=random:$(SIM_TOP_SEED) --two-state-module idg_top

.PHONY: sim-top $(addprefix sim-top-,$(SIM_TOP_TESTS))

sim-top: $(addprefix sim-top-,$(SIM_TOP_TESTS))

# The register check reaches inside the design, so it joins these runs as a
# second top and stays out of the bench that sign-off builds.
SIM_TOP_REGISTERS := tb/idg_top_registers.sv

$(SIM_TOP_DIR)/files.f: designs/idg_top.json $(SIM_TOP_REGISTERS)
	@mkdir -p $(SIM_TOP_DIR)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	echo $(SIM_TOP_REGISTERS) >> $@

$(addprefix sim-top-,$(SIM_TOP_TESTS)): sim-top-%: $(SIM_TOP_DIR)/files.f
	$(POPPY) sim -f $< --top idg_top_tb --top idg_top_registers --seed $(SIM_TOP_SEED) $(SIM_TOP_OPTIONS_$*) \
		+test=$* +period_ns=$(SIM_TOP_PERIOD) > $(SIM_TOP_DIR)/$*.log 2>&1; \
		tail -n 3 $(SIM_TOP_DIR)/$*.log; \
		test "$$(grep -v '^\s*$$' $(SIM_TOP_DIR)/$*.log | tail -n 1)" = "BENCH PASS"
