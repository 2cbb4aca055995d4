# Cell list and synthesis, run by gatesyn

SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_TIMEOUT ?= 3600
SYNTH_DIR ?= build
PYTHON ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: cells synth-part synth-top FORCE
FORCE:

# Approved list and don't-use lists
CELL_LISTS = build/cells/approved.txt build/cells/dont_use_synth.txt build/cells/dont_use_pnr.txt

cells: $(CELL_LISTS)

build/cells/cells.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum scripts/cell_list.py; stat -c '%n %s' $(ASAP7_DIR)/lef/* $(ASAP7_DIR)/lib/NLDM/*; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CELL_LISTS) &: build/cells/cells.sum
	$(PYTHON) scripts/cell_list.py --out build/cells

# Inputs of each level
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

part_LEVEL = idg_part
part_SOURCES = $(call design_files,idg_part)
part_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
part_BLACKBOXES =
part_RESETS = rst_core_n

# The top takes the partition as a black box of ports alone. gatesyn then times
# its outputs from 40% of the period and its inputs as due at 60%, close to the
# partition's port budgets. A placed view adds the partition's own clock
# insertion to every arc, which synthesis with ideal clocks cannot offset.
top_LEVEL = idg_top
top_SOURCES = $(sort $(call design_files,idg_top) rtl/part/idg_part.v)
top_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
top_BLACKBOXES = idg_part
top_RESETS = rst_core_n rst_noc_n

# A level's sum covers everything that its synthesis reads, so the netlist is
# rebuilt only when one of these changes in content.
synth_sum = { sha256sum tools/synth.tcl constraints/$($(1)_LEVEL).func.sdc /opt/signoff/sdc.tcl \
	build/cells/dont_use_synth.txt $($(1)_SOURCES) $($(1)_MACRO_LIBS) | cut -d' ' -f1; \
	echo $($(1)_BLACKBOXES) $($(1)_RESETS); $(SYNTH) --version; } | sha256sum | cut -d' ' -f1

synth_env = SYNTH_LEVEL=$($(1)_LEVEL) SYNTH_OUT=$(SYNTH_DIR)/$($(1)_LEVEL) SYNTH_MODE=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE=build/cells/dont_use_synth.txt SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_RESETS="$($(1)_RESETS)" SYNTH_SOURCES="$($(1)_SOURCES)"

synth_run = $(call synth_env,$(1),$(2)) timeout $(SYNTH_TIMEOUT) $(SYNTH) tools/synth.tcl \
	> $(SYNTH_DIR)/$($(1)_LEVEL)/logs/$(3).log 2>&1 \
	|| { tail -30 $(SYNTH_DIR)/$($(1)_LEVEL)/logs/$(3).log; echo "$(3) of $($(1)_LEVEL) failed"; exit 1; }

define synth_level
$(SYNTH_DIR)/$$($(1)_LEVEL)/synth.sum: FORCE build/cells/dont_use_synth.txt
	@mkdir -p $$(@D)/logs
	@$$(call synth_sum,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_DIR)/$$($(1)_LEVEL)/synth.v: $(SYNTH_DIR)/$$($(1)_LEVEL)/synth.sum
	@echo "$$($(1)_LEVEL): synthesis"
	@rm -rf $(SYNTH_DIR)/$$($(1)_LEVEL)/stages
	@$$(call synth_run,$(1),netlist,synth)

$(SYNTH_DIR)/$$($(1)_LEVEL)/synth_modules.txt: $(SYNTH_DIR)/$$($(1)_LEVEL)/synth.sum
	@echo "$$($(1)_LEVEL): cell counts by module"
	@$$(call synth_run,$(1),modules,synth_modules)

$(SYNTH_DIR)/$$($(1)_LEVEL)/synth_cell_report.txt: $(SYNTH_DIR)/$$($(1)_LEVEL)/synth.v build/cells/approved.txt
	$(PYTHON) scripts/cell_report.py $$< --top $$($(1)_LEVEL) --macro 'fakeram*' $(foreach box,$($(1)_BLACKBOXES),--macro $(box)) --out $$@.new
	@mv $$@.new $$@

synth-$(1): $(SYNTH_DIR)/$$($(1)_LEVEL)/synth.v $(SYNTH_DIR)/$$($(1)_LEVEL)/synth_modules.txt $(SYNTH_DIR)/$$($(1)_LEVEL)/synth_cell_report.txt
endef

$(foreach level,part top,$(eval $(call synth_level,$(level))))
