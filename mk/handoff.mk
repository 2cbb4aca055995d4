# Hand-off views of both levels, a folder each, and their load test
PYTHON ?= python3
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_OPENROAD ?= openroad
HANDOFF_TIMEOUT ?= 1800
HANDOFF_JOBS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Views of each level as the layout wrote them, and the database they came from
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef) \
	build/$(1)/views/$(1).lef build/$(1)/views/$(1).v
HANDOFF_FROM_idg_part = build/idg_part/views/idg_part.gds $(call handoff_views,idg_part)
HANDOFF_FROM_idg_top = build/idg_top/idg_top.gds $(call handoff_views,idg_top)
HANDOFF_LAYOUT_idg_part = build/idg_part/9_finish
HANDOFF_LAYOUT_idg_top = build/idg_top/top_finish
HANDOFF_PART_FILES = idg_part.lef $(foreach corner,$(HANDOFF_CORNERS),idg_part_$(corner).lib)

.PHONY: handoff handoff-check handoff-pins

# The folders are packed in a make of its own that reads only this file, so
# a view that is missing or older than its layout stops the pack with a
# message, and never starts the layout again.
handoff:
	@status=0; \
	for level in idg_part idg_top; do \
		case $$level in \
			idg_part) files="$(HANDOFF_FROM_idg_part)"; layout=$(HANDOFF_LAYOUT_idg_part); target=views-part ;; \
			idg_top) files="$(HANDOFF_FROM_idg_top)"; layout=$(HANDOFF_LAYOUT_idg_top); target=views-top ;; \
		esac; \
		for file in $$layout.def build/cells/approved.txt; do \
			if [ ! -f $$file ]; then echo "handoff: $$file is missing (make $$target)"; status=1; fi; \
		done; \
		for file in $$files; do \
			if [ ! -f $$file ]; then echo "handoff: $$file is missing (make $$target)"; status=1; \
			elif [ $$layout.odb -nt $$file ]; then echo "handoff: $$file is older than $$layout.odb (make $$target)"; status=1; fi; \
		done; \
	done; \
	for file in $(HANDOFF_FROM_idg_top); do \
		for part in $(addprefix build/idg_part/views/,$(HANDOFF_PART_FILES) idg_part.gds); do \
			if [ $$part -nt $$file ]; then echo "handoff: $$file is older than $$part (make views-top)"; status=1; fi; \
		done; \
	done; \
	exit $$status
	@$(MAKE) --no-print-directory -f mk/handoff.mk HANDOFF_PACK=1 handoff-pack

# Corner order of both levels' timing views, then the load test of both
# folders, each level, mode and corner in a fresh session
handoff-check: handoff
	$(PYTHON) scripts/view_corners.py --views $(HANDOFF_DIR)/idg_part --level idg_part
	$(PYTHON) scripts/view_corners.py --views $(HANDOFF_DIR)/idg_top --level idg_top
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_DIR) --work build/handoff_check --jobs $(HANDOFF_JOBS)

# Pins and supply of the top's abstract and timing view against the plan
handoff-pins: handoff
	$(PYTHON) scripts/handoff_pins.py --folder $(HANDOFF_DIR)/idg_top --part-folder $(HANDOFF_DIR)/idg_part

ifdef HANDOFF_PACK
.DELETE_ON_ERROR:
.PHONY: handoff-pack FORCE
FORCE:

handoff-pack: $(HANDOFF_DIR)/idg_part/MANIFEST.txt $(HANDOFF_DIR)/idg_top/MANIFEST.txt

# Copies
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(notdir $(2)): $(2)
	@mkdir -p $$(@D)
	cp -p $$< $$@
endef
$(foreach level,idg_part idg_top,$(foreach file,$(HANDOFF_FROM_$(level)),$(eval $(call handoff_copy,$(level),$(file)))))

# Stand-alone constraints, one a mode
# The top's SDC is timed with the partition's views from the partition's folder.
handoff_inputs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
	$(HANDOFF_DIR)/$(1)/$(1).v scripts/handoff_sdc.tcl /opt/signoff/sdc.tcl
HANDOFF_SDC_INPUTS_idg_part = $(call handoff_inputs,idg_part)
HANDOFF_SDC_INPUTS_idg_top = $(call handoff_inputs,idg_top) $(addprefix $(HANDOFF_DIR)/idg_part/,$(HANDOFF_PART_FILES))

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(HANDOFF_SDC_INPUTS_$(1))
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1): stand-alone $(2) SDC"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_PART_FOLDER=$(HANDOFF_DIR)/idg_part \
		timeout $(HANDOFF_TIMEOUT) $(HANDOFF_OPENROAD) -exit -no_splash -threads 1 scripts/handoff_sdc.tcl \
		> $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log; rm -f $$@ $$@.raw; echo "$(1): $(2) SDC failed"; exit 1; }
endef
$(foreach level,idg_part idg_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Cell-list reports of the routed netlists, fillers from the routed DEF
HANDOFF_MACROS_idg_part = --macro 'fakeram*'
HANDOFF_MACROS_idg_top = --macro 'fakeram*' --macro idg_part

define handoff_cells
$(HANDOFF_DIR)/$(1)/$(1)_cells.txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_LAYOUT_$(1)).def build/cells/approved.txt scripts/cell_report.py
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1): cell-list report"
	@$(PYTHON) scripts/cell_report.py $$< --top $(1) $(HANDOFF_MACROS_$(1)) --layout $(HANDOFF_LAYOUT_$(1)).def \
		> $(HANDOFF_LOGS)/$(1)_cells.txt || { grep -v '^[A-Z0-9a-z]*_ASAP7_75t' $(HANDOFF_LOGS)/$(1)_cells.txt; exit 1; }
	@cp $(HANDOFF_LOGS)/$(1)_cells.txt $$@
endef
$(foreach level,idg_part idg_top,$(eval $(call handoff_cells,$(level))))

# Manifests, written afresh on every pack, since they name the commit
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(notdir $(HANDOFF_FROM_$(1))) $(1)_cells.txt \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc))

$(HANDOFF_DIR)/idg_part/MANIFEST.txt: FORCE $(call handoff_files,idg_part)
	@$(PYTHON) scripts/handoff_manifest.py $(@D) --level idg_part

$(HANDOFF_DIR)/idg_top/MANIFEST.txt: FORCE $(call handoff_files,idg_top) $(HANDOFF_DIR)/idg_part/MANIFEST.txt
	@$(PYTHON) scripts/handoff_manifest.py $(@D) --level idg_top --partition-folder $(HANDOFF_DIR)/idg_part \
		$(addprefix --partition-file ,$(HANDOFF_PART_FILES))
endif
