# Clock tree, routing, finish, GDS and sign-off of the top, run by laypnr

TOP_BACKEND_SCRIPTS = flow/stages/top_load.tcl flow/stages/backend_report.tcl flow/idg_top/backend.tcl flow/idg_top/clock.tcl \
	tools/hooks/routed_repair.tcl
TOP_PART_VIEWS = $(foreach file,idg_part.lef idg_part_slow.lib idg_part_typical.lib idg_part_fast.lib,build/idg_part/views/$(file))

top_stage = mkdir -p build/idg_top/logs && \
	LEVEL=idg_top RESULTS=build/idg_top THREADS=$(PNR_THREADS) CORNER=slow NETLIST=$(top_NETLIST) SDC=$(top_SDC) \
	DONT_USE=$(PNR_DONT_USE) STAGE_IN=build/idg_top/$(2).odb timeout $(PNR_STAGE_TIMEOUT) \
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/stages/$(1).tcl > build/idg_top/logs/$(1).log 2>&1 \
	|| { tail -30 build/idg_top/logs/$(1).log; echo "stage $(1) of idg_top failed"; exit 1; }

# As with placement, a stage's sum covers what it reads and the sum of the
# stage before it, so a stage runs again only when one of them has changed
# in content.
top_sum = { sha256sum flow/stages/$(1).tcl $(TOP_BACKEND_SCRIPTS) $(TOP_PART_VIEWS) constraints/idg_top.shift.sdc $(TOP_STAGE_INPUTS_$(1)) | cut -d' ' -f1; \
	cat build/idg_top/$(2).sum; echo $(PNR) $(PNR_THREADS); } | sha256sum | cut -d' ' -f1

# Hooks that one stage alone sources
TOP_STAGE_INPUTS_top_eco = tools/hooks/clock_slew_repair.tcl

# Script, stage before, stage written
define top_backend_stage
build/idg_top/$(3).sum: FORCE build/idg_top/$(2).sum $(TOP_PART_VIEWS)
	@$$(call top_sum,$(1),$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/idg_top/$(3).odb: build/idg_top/$(3).sum build/idg_top/$(2).odb
	@echo "idg_top: $(1)"
	@$$(call top_stage,$(1),$(2))
endef

$(eval $(call top_backend_stage,top_cts,6_place,top_cts))
$(eval $(call top_backend_stage,top_global_route,top_cts,top_global_route))
$(eval $(call top_backend_stage,top_detail_route,top_global_route,top_route))
$(eval $(call top_backend_stage,top_eco,top_route,top_eco))
$(eval $(call top_backend_stage,top_finish,top_eco,top_finish))

.PHONY: cts-top global-route-top route-top eco-top finish-top clock-top gds-top picture-top signoff-top
cts-top: build/idg_top/top_cts.odb
global-route-top: build/idg_top/top_global_route.odb
route-top: build/idg_top/top_route.odb
eco-top: build/idg_top/top_eco.odb
finish-top: build/idg_top/top_finish.odb

# Flat clock latency and skew, the partitions' insides read from their
# routed netlist and parasitics
TOP_CLOCK_REPORT = build/idg_top/reports/top_clock_flat.rpt
$(TOP_CLOCK_REPORT): build/idg_top/top_finish.odb flow/stages/top_clock_flat.tcl \
		build/idg_part/views/idg_part.v build/idg_part/views/idg_part_slow.spef
	@echo "idg_top: flat clock report"
	@RESULTS=build/idg_top THREADS=$(PNR_THREADS) timeout $(PNR_STAGE_TIMEOUT) \
		$(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/stages/top_clock_flat.tcl > build/idg_top/logs/top_clock_flat.log 2>&1 \
		|| { tail -30 build/idg_top/logs/top_clock_flat.log; echo "flat clock report of idg_top failed"; exit 1; }

# Shape of the clk_core tree: trunk, branches to the partition pins, their
# wire by layer and the pins' arrival at SS
TOP_TRUNK_REPORT = build/idg_top/reports/top_clock_trunk.rpt
$(TOP_TRUNK_REPORT): build/idg_top/top_finish.odb flow/stages/top_clock_trunk.tcl $(TOP_BACKEND_SCRIPTS) $(TOP_PART_VIEWS)
	@echo "idg_top: clock trunk report"
	@$(call top_stage,top_clock_trunk,top_finish)

clock-top: $(TOP_CLOCK_REPORT) $(TOP_TRUNK_REPORT)

# Hand-off views of the routed top
# Each corner's timing view and SPEF come from a session of their own.
TOP_VIEWS = build/idg_top/views
TOP_VIEW_CORNERS = slow typical fast
TOP_VIEW_INPUTS = build/idg_top/views.sum | build/idg_top/top_finish.odb

build/idg_top/views.sum: FORCE build/idg_top/top_finish.sum
	@$(call view_sum,build/idg_top/top_finish.sum,flow/stages/top_views_timing.tcl flow/stages/top_views_abstract.tcl \
		$(TOP_BACKEND_SCRIPTS) $(TOP_PART_VIEWS) $(top_SDC) constraints/idg_top.shift.sdc,$@)

build/idg_top/gds.sum: FORCE build/idg_top/top_finish.sum build/idg_part/gds.sum
	@$(call view_sum,build/idg_top/top_finish.sum build/idg_part/gds.sum,scripts/gds_merge.py,$@)

top_view = mkdir -p build/idg_top/logs && \
	LEVEL=idg_top RESULTS=build/idg_top THREADS=$(PNR_THREADS) CORNER=$(2) NETLIST=$(top_NETLIST) SDC=$(top_SDC) \
	DONT_USE=$(PNR_DONT_USE) STAGE_IN=build/idg_top/top_finish.odb timeout $(PNR_STAGE_TIMEOUT) \
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/stages/$(1).tcl > build/idg_top/logs/$(1)_$(2).log 2>&1 \
	|| { tail -30 build/idg_top/logs/$(1)_$(2).log; echo "$(1) of idg_top at $(2) failed"; exit 1; }

$(TOP_VIEWS)/idg_top_%.lib $(TOP_VIEWS)/idg_top_%.spef &: $(TOP_VIEW_INPUTS)
	@echo "idg_top: views at $*"
	@$(call top_view,top_views_timing,$*)

$(TOP_VIEWS)/idg_top.lef $(TOP_VIEWS)/idg_top.v $(TOP_VIEWS)/idg_top.func.sdc $(TOP_VIEWS)/idg_top.shift.sdc &: \
		$(TOP_VIEW_INPUTS)
	@echo "idg_top: abstract, netlist and constraints"
	@$(call top_view,top_views_abstract,slow)

TOP_VIEW_FILES = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/idg_top_$(corner).lib $(TOP_VIEWS)/idg_top_$(corner).spef) \
	$(TOP_VIEWS)/idg_top.lef $(TOP_VIEWS)/idg_top.v $(TOP_VIEWS)/idg_top.func.sdc $(TOP_VIEWS)/idg_top.shift.sdc

.PHONY: views-top
views-top: $(TOP_VIEW_FILES) $(TOP_GDS)

# GDS of the top with the partition's own GDS merged in. The banks come as
# LEF only and stay empty cells.
TOP_GDS = build/idg_top/idg_top.gds
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(abspath build/idg_part/views/idg_part.lef)
TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath build/idg_part/views/idg_part.gds)

$(TOP_GDS): build/idg_top/gds.sum | build/idg_top/top_finish.odb $(PART_GDS)
	$(PYTHON_EXE) scripts/gds_merge.py --def build/idg_top/top_finish.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_GDS_LEFS)) \
		$(addprefix --gds ,$(TOP_GDS_CELLS)) --allow-empty 'fakeram*' --top idg_top --out $@

gds-top: $(TOP_GDS)

# Picture of the routed top for the README
picture-top: build/idg_top/top_finish.odb
	@mkdir -p doc/images
	PICTURE_LEFS="$(TOP_GDS_LEFS)" PICTURE_DEF=build/idg_top/top_finish.def PICTURE_PNG=doc/images/idg_top_routed.png \
		PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> build/idg_top/logs/picture.log 2>&1 || { tail -20 build/idg_top/logs/picture.log; exit 1; }

# Whole sign-off of the top, with SIGNOFF_FLAGS as for the partition
signoff-top: build/idg_top/top_finish.odb $(TOP_GDS)
	$(SIGNOFF) run signoff/idg_top.toml $(SIGNOFF_FLAGS)
