# Flat timing and clock insertion across the hierarchy, run by laypnr

PNR ?= laypnr
PNR_THREADS ?= 4
FLAT_LEVEL ?= idg_top
FLAT_DIR ?= build/flat
FLAT_TIMEOUT ?= 1800
SIGNOFF_OUT ?= build/signoff

.PHONY: flat-timing clock-flat

# mode, corner, checks
# A run passes only on exit 0 with its own PASS line, so a crash or a
# time-out that leaves no verdict fails too.
flat_run = dir=$(FLAT_DIR)/$(FLAT_LEVEL)/$(1)_$(2); mkdir -p $$dir; rm -f $$dir/table.txt; \
	echo "flat timing: $(FLAT_LEVEL) $(1) $(2)"; \
	status=0; \
	FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS="$(3)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
	FLAT_REPORTS=$$dir THREADS=$(PNR_THREADS) \
	$(if $(FLAT_TOP_NETLIST),FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST)) $(if $(FLAT_TOP_SPEF),FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)) \
	$(if $(INSERTION_LIMIT_PS),INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS)) $(if $(SKEW_LIMIT_PS),SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)) \
	timeout $(FLAT_TIMEOUT) $(PNR) -exit -no_splash -threads $(PNR_THREADS) scripts/flat_timing.tcl \
		> $$dir/run.log 2>&1 || status=$$?; \
	if [ -f $$dir/table.txt ]; then cat $$dir/table.txt; else tail -20 $$dir/run.log; fi; \
	if [ $$status -ne 0 ] || ! grep -qx "flat timing $(FLAT_LEVEL) $(1) $(2): PASS" $$dir/run.log; then \
		echo "flat timing $(FLAT_LEVEL) $(1) $(2): FAIL (exit $$status)"; failed=1; \
	fi

flat-timing:
	@failed=0; \
	$(call flat_run,func,slow,timing clock); \
	$(call flat_run,func,fast,timing clock); \
	$(call flat_run,shift,slow,timing clock); \
	$(call flat_run,shift,fast,timing clock); \
	exit $$failed

clock-flat:
	@failed=0; \
	$(call flat_run,func,slow,clock); \
	exit $$failed
