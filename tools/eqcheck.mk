# Equivalence of the partition's netlists with its RTL, proved by eqcheck

EQCHECK ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET ?= 3000
SYNTH_DIR ?= build
NETLIST ?= $(SYNTH_DIR)/idg_part/synth.v

.PHONY: equivalence-part

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQ_DIR = $(realpath $(SYNTH_DIR))/idg_part/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(part_MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# A placed DEF is written out as Verilog first. A netlist with scan flops has its
# chains stitched: the proof then holds scan_en low and leaves the chain outputs
# out of both designs.
equivalence-part: $(NETLIST) $(SYNTH_DIR)/idg_part/synth.v
	@set -e; rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in; \
	netlist=$(NETLIST); \
	if [ "$${netlist##*.}" = def ]; then \
		netlist=$(EQ_DIR)/placed.v; \
		EQ_DEF=$(NETLIST) EQ_NETLIST=$$netlist timeout 600 openroad -exit -no_splash \
			tools/eqcheck/def_netlist.tcl > $(EQ_DIR)/def_netlist.log 2>&1 \
			|| { tail -20 $(EQ_DIR)/def_netlist.log; echo "netlist of $(NETLIST) failed"; exit 1; }; \
	fi; \
	if grep -q 'SDF[HL]x' $$netlist; then \
		echo "idg_part: equivalence of $(NETLIST), scan held off"; \
		remove="--remove-port scan_out"; constants="constants: {scan_en: 0}"; \
		$(PYTHON) tools/eqcheck/strip_port.py $$netlist $(EQ_DIR)/in/netlist.v --top idg_part --port scan_out; \
	else \
		echo "idg_part: equivalence of $(NETLIST)"; \
		remove=""; constants=""; \
		cp $$netlist $(EQ_DIR)/in/netlist.v; \
	fi; \
	$(SYNTH) ref --top idg_part $(foreach lib,$(EQ_LIBS),--lib $(lib)) $$remove \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(part_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; echo "reference for idg_part failed"; exit 1; }; \
	cp -r $(SYNTH_DIR)/idg_part/stages $(EQ_DIR)/in/stages; \
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CONSTANTS@|$$constants|" \
		-e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
		tools/eqcheck/idg_part.yaml.in > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) || exit 1; status=0; timeout $$(($(EQ_BUDGET) + 300)) $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log | sed 's/.*\] //'; \
	if [ $$status -ne 0 ]; then tail -20 run.log; echo "eqcheck exit $$status: not proved"; exit 1; fi
