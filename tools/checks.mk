# Project checks outside sign-off: scan shift, four-state reset, targets
PYTHON ?= python3
PNR ?= laypnr
CHECK_SIM ?= poppy
CHECKS_DIR := build/checks
CHECK_TIMEOUT ?= 1800

.PHONY: checks scan-shift-part scan-shift-top xcheck-part xcheck-top targets-part targets-top
.PHONY: check-netlist-idg_part check-netlist-idg_top

checks: scan-shift-part scan-shift-top xcheck-part xcheck-top targets-part targets-top

# Latest stage database of a level, unless CHECK_DB_<level> names one: the
# top's finished layout where there is one, else the last numbered stage
check_db = $(or $(CHECK_DB_$(1)),$(wildcard build/$(1)/top_finish.odb),$(lastword $(shell ls -v build/$(1)/[0-9]*_*.odb 2>/dev/null)))

# Verilog of a level's database, for the chain trace and the cell report
$(addprefix check-netlist-,idg_part idg_top): check-netlist-%:
	@test -n "$(call check_db,$*)" || { echo "$*: no stage database under build/$*"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$*
	@echo "$*: netlist of $(call check_db,$*)"
	@$(PYTHON) scripts/scan_shift.py export $* $(call check_db,$*) $(CHECKS_DIR)/$*/netlist.v $(CHECKS_DIR)/$*/export.tcl
	@timeout 600 $(PNR) -exit -no_splash $(CHECKS_DIR)/$*/export.tcl > $(CHECKS_DIR)/$*/export.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/$*/export.log; echo "$*: netlist export failed"; exit 1; }

# Scan shift
# The simulator's exit status and the verdict on its log must both pass.
scan_shift_sim = status=0; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim -f $(CHECKS_DIR)/$(1)/scan/files.f --top scan_shift_tb -nospecify +no_bank_enable_rule \
		> $(CHECKS_DIR)/$(1)/scan/sim.log 2>&1 || status=$$?; \
	grep '^MISMATCH' $(CHECKS_DIR)/$(1)/scan/sim.log | head -5; \
	$(PYTHON) scripts/scan_shift.py verdict $(CHECKS_DIR)/$(1)/scan/chains.json $(CHECKS_DIR)/$(1)/scan/sim.log \
		| tee $(CHECKS_DIR)/$(1)/scan/verdict.txt; \
	if [ $$status -ne 0 ]; then echo "$(1) scan shift: simulator exit $$status"; exit 1; fi; \
	grep -q 'scan shift: PASS' $(CHECKS_DIR)/$(1)/scan/verdict.txt

scan-shift-part: check-netlist-idg_part
	$(PYTHON) scripts/scan_shift.py prepare $(CHECKS_DIR)/idg_part/netlist.v $(CHECKS_DIR)/idg_part/scan \
		--macro-model tb/models/fakeram_256x128.v --gate-model tb/models/icg_model.v
	@$(call scan_shift_sim,idg_part)

# The top's chains 0 to 79 run through the partitions, so the partition's
# netlist and chains come in with it.
scan-shift-top: scan-shift-part check-netlist-idg_top
	$(PYTHON) scripts/scan_shift.py prepare $(CHECKS_DIR)/idg_top/netlist.v $(CHECKS_DIR)/idg_top/scan \
		--block idg_part=$(CHECKS_DIR)/idg_part/scan/chains.json \
		--macro-model tb/models/fakeram7_256x256.v --macro-model tb/models/fakeram_256x128.v \
		--gate-model tb/models/icg_model.v
	@$(call scan_shift_sim,idg_top)

# Four-state reset check, on the RTL and on the synthesized netlist
XCHECK_DIR := $(CHECKS_DIR)/xcheck
xcheck_part_rtl = tb/models/fakeram_256x128.v tb/models/icg_model.v
xcheck_top_rtl = tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/icg_model.v
xcheck_part_netlist = $(XCHECK_DIR)/cells.v tb/models/fakeram_256x128.v build/idg_part/synth.v
xcheck_top_netlist = $(XCHECK_DIR)/cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
	build/idg_part/synth.v build/idg_top/synth.v
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# level, view, bench, files
xcheck_run = printf '%s\n' $(4) tb/xcheck_tb.sv > $(XCHECK_DIR)/$(1)_$(2).f; \
	status=0; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim -f $(XCHECK_DIR)/$(1)_$(2).f --top $(3) $(if $(filter netlist,$(2)),-nospecify) \
		> $(XCHECK_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep '^UNKNOWN\|^xcheck' $(XCHECK_DIR)/$(1)_$(2).log; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/$(1)_$(2).log; then \
		echo "$(1) four-state check on the $(2): PASS"; \
	else \
		echo "$(1) four-state check on the $(2): FAIL (simulator exit $$status)"; exit 1; \
	fi

$(XCHECK_DIR)/cells.v: scripts/scan_shift.py tb/models/icg_model.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py models $@ --gate-model tb/models/icg_model.v

xcheck-part: $(XCHECK_DIR)/cells.v
	@$(call xcheck_run,idg_part,rtl,xcheck_part_tb,$(xcheck_part_rtl) $(call design_files,idg_part))
	@test -f build/idg_part/synth.v || { echo "idg_part four-state check on the netlist: FAIL (no build/idg_part/synth.v)"; exit 1; }
	@$(call xcheck_run,idg_part,netlist,xcheck_part_tb,$(xcheck_part_netlist))

xcheck-top: $(XCHECK_DIR)/cells.v
	@$(call xcheck_run,idg_top,rtl,xcheck_top_tb,$(xcheck_top_rtl) $(call design_files,idg_top))
	@for netlist in build/idg_part/synth.v build/idg_top/synth.v; do \
		test -f $$netlist || { echo "idg_top four-state check on the netlist: FAIL (no $$netlist)"; exit 1; }; \
	done
	@$(call xcheck_run,idg_top,netlist,xcheck_top_tb,$(xcheck_top_netlist))

# Targets that sign-off does not measure, on the level's latest stage
targets-part: check-netlist-idg_part
	@status=0; $(PYTHON) scripts/targets.py idg_part --layout $(basename $(call check_db,idg_part)).def \
		--netlist $(CHECKS_DIR)/idg_part/netlist.v > $(CHECKS_DIR)/idg_part/targets.txt 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/idg_part/targets.txt; exit $$status

targets-top: check-netlist-idg_top
	@status=0; $(PYTHON) scripts/targets.py idg_top --layout $(basename $(call check_db,idg_top)).def \
		--netlist $(CHECKS_DIR)/idg_top/netlist.v > $(CHECKS_DIR)/idg_top/targets.txt 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/idg_top/targets.txt; exit $$status
