# Continuous integration: sources, bench, coverage and mutants, placement,
# equivalence, early sign-off and the floorplan check, at both levels
SIGNOFF ?= signoff
OPENROAD ?= openroad

.PHONY: ci ci-cases ci-bench ci-registers ci-place ci-equivalence ci-early ci-floorplan

ci: ci-cases ci-bench ci-registers ci-place ci-equivalence ci-early ci-floorplan

# The committed vectors must be what the models write today
ci-cases:
	$(MAKE) cases
	git diff --exit-code --stat -- tests/cases

ci-bench:
	$(SIGNOFF) run signoff/idg_part.toml --only lock,design,bench,mutants,coverage --out build/ci/part_bench
	$(SIGNOFF) run signoff/idg_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_bench

# Register values after each reset, which sign-off's bench cannot see
ci-registers: sim-top-core_reset sim-top-noc_reset sim-top-reset_length

ci-place: place-part abstract-part place-top

ci-equivalence: ci-place
	$(MAKE) equivalence-part NETLIST=build/idg_part/6_place.def

# The top's early run reads the placed partition's abstract and timing views
ci-early: ci-place
	$(SIGNOFF) run signoff/idg_part.toml --early build/idg_part/6_place.def --out build/ci/part_early
	$(SIGNOFF) run signoff/idg_top.toml --early build/idg_top/6_place.def -D part_views=build/idg_part --out build/ci/top_early

ci-floorplan: ci-place
	LEVEL=idg_part $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=idg_top $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
