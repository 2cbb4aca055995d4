# Clock tree, routing, finish and hand-off views of the partition, run by laypnr

BACKEND_SCRIPTS = flow/stages/load_corners.tcl flow/stages/backend_report.tcl

$(eval $(call pnr_stage,part,7_cts,6_place,cts,$(BACKEND_SCRIPTS) constraints/idg_part.shift.sdc))
$(eval $(call pnr_stage,part,8_route,7_cts,route,$(BACKEND_SCRIPTS) constraints/idg_part.shift.sdc))
$(eval $(call pnr_stage,part,9_finish,8_route,finish,$(BACKEND_SCRIPTS) constraints/idg_part.shift.sdc))

.PHONY: cts-part route-part finish-part views-part gds-part picture-part signoff-part
cts-part: part-cts
route-part: part-route
finish-part: part-finish

# Hand-off views of the routed partition
# Each corner's timing view and SPEF come from a session of their own.
PART_VIEWS = build/idg_part/views
PART_VIEW_CORNERS = slow typical fast

# The views and the GDS run again when the routed partition's sum or their
# own scripts change in content, not when a checkout leaves newer dates.
view_sum = { sha256sum $(2) | cut -d' ' -f1; cat $(1); echo $(PNR) $(PNR_THREADS); } | sha256sum | cut -d' ' -f1 > $(3).new; \
	if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi

build/idg_part/views.sum: FORCE build/idg_part/9_finish.sum
	@$(call view_sum,build/idg_part/9_finish.sum,flow/stages/views_timing.tcl flow/stages/views_abstract.tcl $(BACKEND_SCRIPTS),$@)

build/idg_part/gds.sum: FORCE build/idg_part/9_finish.sum
	@$(call view_sum,build/idg_part/9_finish.sum,scripts/gds_merge.py,$@)

$(PART_VIEWS)/idg_part_%.lib $(PART_VIEWS)/idg_part_%.spef: build/idg_part/views.sum | build/idg_part/9_finish.odb
	@echo "idg_part: views at $*"
	@$(call pnr_run,part,views_timing,9_finish,$*)

$(PART_VIEWS)/idg_part.lef $(PART_VIEWS)/idg_part.v $(PART_VIEWS)/idg_part.func.sdc $(PART_VIEWS)/idg_part.shift.sdc &: \
		build/idg_part/views.sum | build/idg_part/9_finish.odb
	@echo "idg_part: abstract, netlist and constraints"
	@$(call pnr_run,part,views_abstract,9_finish,slow)

# GDS, merged by KLayout from the routed DEF and the kit's cell layouts. The
# buffer macros come as LEF only and stay empty cells.
PYTHON_EXE ?= python3
PART_GDS = $(PART_VIEWS)/idg_part.gds
PART_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(part_MACRO_LEFS)
PART_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_GDS): build/idg_part/gds.sum | build/idg_part/9_finish.odb
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge.py --def build/idg_part/9_finish.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PART_GDS_LEFS)) \
		$(addprefix --gds ,$(PART_GDS_CELLS)) --allow-empty 'fakeram_*' --top idg_part --out $@

PART_VIEW_FILES = $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/idg_part_$(corner).lib $(PART_VIEWS)/idg_part_$(corner).spef) \
	$(PART_VIEWS)/idg_part.lef $(PART_VIEWS)/idg_part.v $(PART_VIEWS)/idg_part.func.sdc $(PART_VIEWS)/idg_part.shift.sdc

views-part: $(PART_VIEW_FILES) $(PART_GDS)
gds-part: $(PART_GDS)

# Picture of the routed partition for the README
picture-part: build/idg_part/9_finish.odb
	@mkdir -p doc/images
	PICTURE_LEFS="$(PART_GDS_LEFS)" PICTURE_DEF=build/idg_part/9_finish.def PICTURE_PNG=doc/images/idg_part_routed.png \
		PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> build/idg_part/logs/picture.log 2>&1 || { tail -20 build/idg_part/logs/picture.log; exit 1; }

# Whole sign-off of the partition; SIGNOFF_FLAGS=--release applies the
# release bars
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
signoff-part: build/idg_part/9_finish.odb $(PART_GDS) $(PART_VIEW_FILES)
	$(SIGNOFF) run signoff/idg_part.toml $(SIGNOFF_FLAGS)
