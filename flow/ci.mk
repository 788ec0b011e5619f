CI_BUILD ?= build/ci
TOP ?= build/tsa_top
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_STEPS := top-function tile-function tile-flow tile-early top-early tile-floorplan bad-cases bench-probe requant-proofs a1-tile-function a1-top-function

# Every step runs, whatever the ones before it gave, and its verdict goes to
# $(CI_BUILD)/steps.txt. make ci fails when any step failed.
.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	mkdir -p $(CI_BUILD)
	: > $(CI_BUILD)/steps.txt
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_BUILD)/steps.txt; \
	done
	passed=$$(grep -c '^PASS' $(CI_BUILD)/steps.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_BUILD)/steps.txt || true); \
	echo "make ci: $$passed of $$(( passed + failed )) steps passed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF RUNS
# Only SIGNOFF PARTIAL or OPEN with exit 0 passes. FAIL (exit 1) and ERROR
# (exit 2) fail the step.
ci_signoff = mkdir -p $(CI_BUILD) && signoff run $(1) -j $(THREADS) --out $(CI_BUILD)/$(2) $(3) 2>&1 | tee $(CI_BUILD)/$(2).log && \
  tail -n 1 $(CI_BUILD)/$(2).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '

ci-top-function:
	$(call ci_signoff,signoff/tsa_top.toml,top_function,--only $(CI_FUNCTION))

ci-tile-function:
	$(call ci_signoff,signoff/tsa_tile.toml,tile_function,--only $(CI_FUNCTION))

# TILE THROUGH GLOBAL PLACEMENT
ci-tile-flow: ci-tile

# EARLY SIGN-OFF
# The tile is placed in CI, the top only synthesized.
ci-tile-early: $(TILE)/4_1_global.odb
	$(call ci_signoff,signoff/tsa_tile.toml,tile_early,--early $<)

# The top is only synthesized in CI, against views of the placed tile.
CI_TILE_VIEWS := $(TILE)/placed_views
# CORNER and TILE_VIEW are set in the recipe alone, because a target's
# variables would also reach the stages that make builds on the way.
$(CI_TILE_VIEWS)/tsa_tile_%.lib: $(TILE)/4_place.odb $(call content,flow/tile/placed_views.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	mkdir -p $(TILE)/logs
	CORNER=$* TILE_VIEW=1 openroad -exit -no_init -no_splash flow/tile/placed_views.tcl > $(TILE)/logs/placed_views_$*.log 2>&1

$(CI_TILE_VIEWS)/tsa_tile.lef: $(CI_TILE_VIEWS)/tsa_tile_SS.lib

ci-top-early: $(foreach corner,SS TT FF,$(CI_TILE_VIEWS)/tsa_tile_$(corner).lib)
	$(MAKE) --no-print-directory TOP=$(CI_BUILD)/tsa_top TILE_VIEWS=$(CI_TILE_VIEWS) $(CI_BUILD)/tsa_top/1_synth.v
	$(call ci_signoff,signoff/tsa_top.toml,top_early,-D tile_views=$(CI_TILE_VIEWS) -D tile_abstract=$(CI_TILE_VIEWS) --early $(CI_BUILD)/tsa_top/1_synth.v)

# FLOORPLAN AND SCAN
ci-tile-floorplan: $(TILE)/4_1_global.odb $(TILE)/2_floorplan.odb
	mkdir -p $(CI_BUILD)
	CHECK_LEVEL=tsa_tile CHECK_DB=$(TILE)/4_1_global.odb CHECK_FLOORPLAN_DB=$(TILE)/2_floorplan.odb \
	  CHECK_FLOW="$(wildcard flow/tile/*.tcl)" CHECK_LIMITS=signoff/tsa_tile.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CI_BUILD)/tile_floorplan.log

# BAD INPUTS
# Each case must make the tile's CI check or the floorplan and scan check fail.
ci-bad-cases: export THREADS := $(THREADS)
ci-bad-cases: export MACRO_LIBS := $(TILE_MACRO_LIBS)
ci-bad-cases: $(TILE)/4_1_global.odb $(TILE)/2_floorplan.odb $(KIT_LIBS)
	scripts/run_bad_cases.sh $(TILE) $(CI_BUILD)/bad_cases 2>&1 | tee $(CI_BUILD)/bad_cases.log

# BENCH PROBE
ci-bench-probe:
	PROBE_BUILD=$(CI_BUILD)/bench_probe PROBE_JOBS=$(THREADS) scripts/bench_probe.sh
	PROBE_BUILD=$(CI_BUILD)/bench_probe PROBE_JOBS=$(THREADS) scripts/bench_probe.sh --bad

# REQUANTIZER PROOFS
ci-requant-proofs: requant-proofs

# REVISION A1
# The lock is compared from the main root, because the patched copy has no
# lock beside it and would find nothing to compare. The rest runs from the
# copy's root, whose design files name the A1 RTL and bench.
CI_A1_BUILD ?= build/ci_a1
CI_A1_FUNCTION := design,bench,coverage,mutants

# $(1) folder to run in, $(2) configuration, $(3) output name, $(4) options
ci_a1_signoff = mkdir -p $(CI_A1_BUILD) && out=$(abspath $(CI_A1_BUILD))/$(3) && cd $(1) && \
  signoff run $(2) -j $(THREADS) --out $$out $(4) 2>&1 | tee $$out.log && \
  tail -n 1 $$out.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '

# The lock's own line decides, as in make tile-a1-signoff (a1_lock).
# $(1) configuration, $(2) output name
ci_a1_lock = mkdir -p $(CI_A1_BUILD) && $(call a1_lock,$(1),$(abspath $(CI_A1_BUILD))/$(2))

ci-a1-tile-function ci-a1-top-function: ci-a1-%-function:
	$(MAKE) --no-print-directory A1_BUILD=$(CI_A1_BUILD) a1-src
	$(call ci_a1_lock,signoff/tsa_$*_a1.toml,$*_lock)
	$(call ci_a1_signoff,$(CI_A1_BUILD)/src,signoff/tsa_$*_a1.toml,$*_function,--only $(CI_A1_FUNCTION))
