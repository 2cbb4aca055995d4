# Placement and its stages, run by laypnr

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_STAGE_TIMEOUT ?= 5400
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

PNR_STAGES = 1_floorplan 2_power 3_scan_swap 4_first_place 5_scan_stitch 6_place
PNR_TARGETS = floorplan power scan-swap first-place scan-stitch place

# Inputs of each level. The macro views are named in the level's settings,
# and listed here only so that a change to them starts the stages again.
part_NETLIST ?= build/idg_part/synth.v
part_SDC ?= constraints/idg_part.func.sdc
part_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
part_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

top_NETLIST ?= build/idg_top/synth.v
top_SDC ?= constraints/idg_top.func.sdc
top_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/idg_part/idg_part.lef
top_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib build/idg_part/idg_part_slow.lib

PNR_DONT_USE ?= build/cells/dont_use_pnr.txt

part_LEVEL = idg_part
top_LEVEL = idg_top

.DELETE_ON_ERROR:
.PHONY: place-part place-top abstract-part FORCE
FORCE:

# A stage's sum covers its scripts, the level's inputs, any other files that
# the stage names and the sum of the stage before it. It is rewritten only
# when its content changes, so a stage runs again only when something that it
# reads has changed.
pnr_sum = { sha256sum $(sort $(wildcard flow/stages/load.tcl flow/stages/$(2).tcl flow/$($(1)_LEVEL)/*.tcl)) \
	$($(1)_NETLIST) $($(1)_SDC) $(PNR_DONT_USE) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $(5) | cut -d' ' -f1; \
	$(if $(3),cat build/$($(1)_LEVEL)/$(3).sum;) echo $(PNR) $(PNR_THREADS); } | sha256sum | cut -d' ' -f1

pnr_env = LEVEL=$($(1)_LEVEL) RESULTS=build/$($(1)_LEVEL) THREADS=$(PNR_THREADS) CORNER=$(if $(4),$(4),slow) \
	NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) DONT_USE=$(PNR_DONT_USE) STAGE_IN=$(if $(3),build/$($(1)_LEVEL)/$(3).odb)

pnr_run = mkdir -p build/$($(1)_LEVEL)/logs && \
	$(call pnr_env,$(1),$(2),$(3),$(4)) timeout $(PNR_STAGE_TIMEOUT) \
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/stages/$(2).tcl \
	> build/$($(1)_LEVEL)/logs/$(2)$(if $(4),_$(4)).log 2>&1 \
	|| { tail -30 build/$($(1)_LEVEL)/logs/$(2)$(if $(4),_$(4)).log; echo "stage $(2) of $($(1)_LEVEL) failed"; exit 1; }

define pnr_stage
build/$$($(1)_LEVEL)/$(2).sum: FORCE $(if $(3),build/$$($(1)_LEVEL)/$(3).sum)
	@mkdir -p $$(@D)
	@$$(call pnr_sum,$(1),$(2),$(3),,$(5)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$$($(1)_LEVEL)/$(2).odb: build/$$($(1)_LEVEL)/$(2).sum $(if $(3),build/$$($(1)_LEVEL)/$(3).odb)
	@echo "$$($(1)_LEVEL): $(2)"
	@$$(call pnr_run,$(1),$(2),$(3))

$(1)-$(4): build/$$($(1)_LEVEL)/$(2).odb
.PHONY: $(1)-$(4)
endef

pnr_previous = $(if $(filter-out 1,$(1)),$(word $(shell expr $(1) - 1),$(PNR_STAGES)))
$(foreach level,part top,$(foreach n,1 2 3 4 5 6,\
	$(eval $(call pnr_stage,$(level),$(word $(n),$(PNR_STAGES)),$(call pnr_previous,$(n)),$(word $(n),$(PNR_TARGETS))))))

# Inputs that other rules build: the netlists, the cell lists and the
# partition's views for the top
build/idg_part/1_floorplan.sum: $(part_NETLIST) $(PNR_DONT_USE)
build/idg_top/1_floorplan.sum: $(top_NETLIST) $(PNR_DONT_USE) build/idg_part/idg_part.lef build/idg_part/idg_part_slow.lib

place-part: part-place
place-top: top-place

# Partition views for the top: the abstract, then one timing view a corner
build/idg_part/idg_part.lef: build/idg_part/6_place.odb flow/stages/abstract.tcl
	@$(call pnr_run,part,abstract,6_place,slow)

build/idg_part/idg_part_%.lib: build/idg_part/6_place.odb build/idg_part/idg_part.lef flow/stages/timing_view.tcl
	@$(call pnr_run,part,timing_view,6_place,$*)

abstract-part: build/idg_part/idg_part.lef build/idg_part/idg_part_slow.lib build/idg_part/idg_part_typical.lib build/idg_part/idg_part_fast.lib

# Trial global route of the placed top, its congestion map and a picture of
# the placement, for judging a floorplan before the back end
.PHONY: route-trial-top
route-trial-top: build/idg_top/6_place.odb
	@echo "idg_top: trial global route"
	@$(call pnr_run,top,route_trial,6_place)
	$(PYTHON_EXE) scripts/congestion_map.py --guides build/idg_top/trial/route_trial.guide \
		--def build/idg_top/6_place.def --macro fakeram7_256x256:33.25:84.0 \
		--macro idg_part:$(shell awk '/^MACRO idg_part/{m=1} m&&/SIZE/{print $$2":"$$4; exit}' build/idg_part/idg_part.lef) \
		--out build/idg_top/trial/congestion.png
	PICTURE_LEFS="$(TOP_GDS_LEFS)" PICTURE_DEF=build/idg_top/6_place.def PICTURE_PNG=build/idg_top/trial/placement.png \
		PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> build/idg_top/logs/picture_trial.log 2>&1 || { tail -20 build/idg_top/logs/picture_trial.log; exit 1; }
