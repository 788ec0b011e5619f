CI_BUILD ?= build/ci
TOP ?= build/tsa_top
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_STEPS := tile-flow top-early top-uncertainty top-function tile-function requant-proofs tile-early tile-floorplan bad-cases \
  a1-top-function a1-tile-function bench-probe

# LANES
# The steps run in three lanes side by side, each on its own share of the
# machine's 15 cores:
#
#   tile (8)    tile-flow, top-early, top-uncertainty
#   main (4)    top-function, tile-function, requant-proofs, then, once
#               tile-flow has ended, tile-early, tile-floorplan, bad-cases
#   A1 (3)      a1-top-function, a1-tile-function, bench-probe
#
# The tile's stages keep their pinned THREADS. Only the cores of a sign-off
# run and the jobs of the bench probe are set to fit a lane, and neither
# changes a result.
CI_LANES := 3
CI_JOBS ?= 4
CI_A1_JOBS ?= 3

# Order in each lane
# CI_STEPS keeps this order too, since make prints "Nothing to be done" for a
# step that a step before it in the list has already run as a prerequisite.
ci-run-top-early: | ci-run-tile-flow
ci-run-top-uncertainty: | ci-run-top-early
ci-run-tile-function: | ci-run-top-function
ci-run-requant-proofs: | ci-run-tile-function
ci-run-tile-early: | ci-run-requant-proofs ci-run-tile-flow
ci-run-tile-floorplan: | ci-run-tile-early
ci-run-bad-cases: | ci-run-tile-floorplan
ci-run-a1-tile-function: | ci-run-a1-top-function
ci-run-bench-probe: | ci-run-a1-tile-function

# Every step runs, whatever the others gave, in a make of its own with its
# output in $(CI_BUILD)/logs. Its verdict and time go to $(CI_BUILD)/steps.txt
# as it ends, and make ci fails when any step failed. A step's make runs one
# job at a time (-j1), because the placed views of all three corners write
# the same LEF.
.PHONY: ci $(addprefix ci-,$(CI_STEPS)) $(addprefix ci-run-,$(CI_STEPS))
ci:
	mkdir -p $(CI_BUILD)/logs
	: > $(CI_BUILD)/steps.txt
	$(MAKE) --no-print-directory -j $(CI_LANES) $(addprefix ci-run-,$(CI_STEPS))
	for step in $$(grep '^FAIL' $(CI_BUILD)/steps.txt | cut -d ' ' -f 2); do \
	  echo "== end of $(CI_BUILD)/logs/$$step.log"; \
	  tail -n 30 $(CI_BUILD)/logs/$$step.log; \
	done
	passed=$$(grep -c '^PASS' $(CI_BUILD)/steps.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_BUILD)/steps.txt || true); \
	echo "make ci: $$passed of $$(( passed + failed )) steps passed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ] && [ $$failed -eq 0 ]

# The main lane's steps on the placed tile run beside top-early, which may
# build the tile's stages, so they only read them. Where tile-flow left a
# stage out of date, they fail at once instead of building it a second time.
CI_PLACED_STEPS := tile-early tile-floorplan bad-cases
CI_PLACED_STAGES := $(TILE)/2_floorplan.odb $(TILE)/4_1_global.odb
ci_placed = { $(MAKE) --no-print-directory -q $(CI_PLACED_STAGES) || \
  { echo "$(CI_PLACED_STAGES): not up to date after tile-flow"; false; }; }

$(addprefix ci-run-,$(CI_STEPS)): ci-run-%:
	@start=$$(date +%s); \
	if { $(if $(filter $*,$(CI_PLACED_STEPS)),$(ci_placed) &&) $(MAKE) --no-print-directory -j1 ci-$*; } \
	  > $(CI_BUILD)/logs/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* $$(( $$(date +%s) - start )) s" | tee -a $(CI_BUILD)/steps.txt

# SIGN-OFF RUNS
# Only SIGNOFF PARTIAL or OPEN with exit 0 passes. FAIL (exit 1) and ERROR
# (exit 2) fail the step.
# $(1) configuration, $(2) cores, $(3) output name, $(4) options
ci_signoff = mkdir -p $(CI_BUILD) && signoff run $(1) -j $(2) --out $(CI_BUILD)/$(3) $(4) 2>&1 | tee $(CI_BUILD)/$(3).log && \
  tail -n 1 $(CI_BUILD)/$(3).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '

ci-top-function:
	$(call ci_signoff,signoff/tsa_top.toml,$(CI_JOBS),top_function,--only $(CI_FUNCTION))

ci-tile-function:
	$(call ci_signoff,signoff/tsa_tile.toml,$(CI_JOBS),tile_function,--only $(CI_FUNCTION))

# TILE THROUGH GLOBAL PLACEMENT
ci-tile-flow: ci-tile

# EARLY SIGN-OFF
# The tile is placed in CI, the top only synthesized.
ci-tile-early: $(TILE)/4_1_global.odb
	$(call ci_signoff,signoff/tsa_tile.toml,$(CI_JOBS),tile_early,--early $<)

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
	$(call ci_signoff,signoff/tsa_top.toml,$(THREADS),top_early,-D tile_views=$(CI_TILE_VIEWS) -D tile_abstract=$(CI_TILE_VIEWS) --early $(CI_BUILD)/tsa_top/1_synth.v)

# TILE PIN UNCERTAINTY
# The worst setup and hold checks at the tiles' inputs carry the
# specification's uncertainty, on the synthesized top of top-early in func and
# shift. A copy of the SDC without the tile pins' setup uncertainty must fail.
CI_UNCERTAINTY := $(CI_BUILD)/uncertainty
ci_uncertainty = THREADS=$(THREADS) BUILD=$(CI_UNCERTAINTY) REPORT_DIR=$(CI_UNCERTAINTY) \
  MACRO_LIBS="$(NLDM)/fakeram_256x128.lib $(CI_TILE_VIEWS)/tsa_tile_SS.lib" \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CI_TILE_VIEWS)/tsa_tile.lef" TOP_NETLIST=$(CI_BUILD)/tsa_top/1_synth.v \
  SIGNOFF_MODE=$(1) SDC_FILE=$(2) openroad -exit -no_init -no_splash flow/top/uncertainty.tcl

ci-top-uncertainty: $(CI_BUILD)/tsa_top/1_synth.v $(CI_TILE_VIEWS)/tsa_tile_SS.lib $(CI_TILE_VIEWS)/tsa_tile.lef
	mkdir -p $(CI_UNCERTAINTY)
	for mode in func shift; do $(call ci_uncertainty,$$mode,$(TOP_SDC)) || exit 1; done
	sed -f tests/cases/ci_bad/tile_pin_hold_alone.sed $(TOP_SDC) > $(CI_UNCERTAINTY)/tile_pin_hold_alone.sdc
	if cmp -s $(TOP_SDC) $(CI_UNCERTAINTY)/tile_pin_hold_alone.sdc; then \
	  echo "tile_pin_hold_alone: the edit changed nothing in $(TOP_SDC)"; exit 1; fi
	if $(call ci_uncertainty,func,$(CI_UNCERTAINTY)/tile_pin_hold_alone.sdc) > $(CI_UNCERTAINTY)/tile_pin_hold_alone.log 2>&1; then \
	  echo "tile_pin_hold_alone: the check passed (see $(CI_UNCERTAINTY)/tile_pin_hold_alone.log)"; exit 1; fi
	grep -m 1 'UNCERTAINTY FAIL (func) u_tile0: worst setup check carries 0.00 ps' $(CI_UNCERTAINTY)/tile_pin_hold_alone.log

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
	PROBE_BUILD=$(CI_BUILD)/bench_probe PROBE_JOBS=$(CI_A1_JOBS) scripts/bench_probe.sh
	PROBE_BUILD=$(CI_BUILD)/bench_probe PROBE_JOBS=$(CI_A1_JOBS) scripts/bench_probe.sh --bad

# REQUANTIZER, RESPONSE QUEUE AND FILL QUEUE PROOFS
ci-requant-proofs: requant-proofs queue-proofs fill-proofs

# REVISION A1
# The lock is compared from the main root, because the patched copy has no
# lock beside it and would find nothing to compare. The rest runs from the
# copy's root, whose design files name the A1 RTL and bench.
CI_A1_BUILD ?= build/ci_a1
CI_A1_FUNCTION := design,bench,coverage,mutants

# $(1) folder to run in, $(2) configuration, $(3) output name, $(4) options
ci_a1_signoff = mkdir -p $(CI_A1_BUILD) && out=$(abspath $(CI_A1_BUILD))/$(3) && cd $(1) && \
  signoff run $(2) -j $(CI_A1_JOBS) --out $$out $(4) 2>&1 | tee $$out.log && \
  tail -n 1 $$out.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '

# The lock's own line decides, as in make tile-a1-signoff (a1_lock).
# $(1) configuration, $(2) output name
ci_a1_lock = mkdir -p $(CI_A1_BUILD) && $(call a1_lock,$(1),$(abspath $(CI_A1_BUILD))/$(2))

ci-a1-tile-function ci-a1-top-function: ci-a1-%-function:
	$(MAKE) --no-print-directory A1_BUILD=$(CI_A1_BUILD) a1-src
	$(call ci_a1_lock,signoff/tsa_$*_a1.toml,$*_lock)
	$(call ci_a1_signoff,$(CI_A1_BUILD)/src,signoff/tsa_$*_a1.toml,$*_function,--only $(CI_A1_FUNCTION))
