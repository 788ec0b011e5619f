# FOUR-STATE RESET SIMULATION
# The bad input must be rejected for the step to pass.
.PHONY: four-state
four-state:
	scripts/four_state.sh
	scripts/four_state.sh --bad

# The same on the routed netlists of both levels
.PHONY: four-state-final
four-state-final: $(TOP_FINAL).odb $(TILE)/6_final.odb
	FOUR_STATE_BUILD=build/four_state_final FOUR_STATE_NETLIST=$(TOP_FINAL).v \
	  FOUR_STATE_TILE_NETLIST=$(TILE)/6_final.v scripts/four_state.sh

# SCAN SHIFT SIMULATION
# The spoiled tile netlists must be rejected for the step to pass.
.PHONY: scan-shift
scan-shift: $(TOP_FINAL).odb $(TILE)/6_final.odb
	TOP_NETLIST=$(TOP_FINAL).v scripts/scan_shift.sh
	TOP_NETLIST=$(TOP_FINAL).v scripts/scan_shift.sh --bad

# The same with the kit's models for every cell, for make signoff
.PHONY: scan-shift-kit
scan-shift-kit: $(TOP_FINAL).odb $(TILE)/6_final.odb
	TOP_NETLIST=$(TOP_FINAL).v scripts/scan_shift.sh --kit
	TOP_NETLIST=$(TOP_FINAL).v SCAN_SHIFT_JOBS=$(THREADS) scripts/scan_shift.sh --kit --bad

# FLOORPLAN AND SCAN OF THE ROUTED LEVELS
FINAL_CHECKS := build/final_checks
$(FINAL_CHECKS)/floorplan_tsa_tile.txt: $(TILE)/6_final.odb $(TILE)/2_floorplan.odb $(call content,scripts/check_floorplan.tcl)
	mkdir -p $(@D)
	CHECK_LEVEL=tsa_tile CHECK_DB=$< CHECK_FLOORPLAN_DB=$(TILE)/2_floorplan.odb \
	  CHECK_FLOW="$(wildcard flow/tile/*.tcl)" CHECK_LIMITS=signoff/tsa_tile.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $@.log > $@; cat $@; exit $$status

$(FINAL_CHECKS)/floorplan_tsa_top.txt: $(TOP_FINAL).odb $(TOP)/2_floorplan.odb $(call content,scripts/check_floorplan.tcl)
	mkdir -p $(@D)
	CHECK_LEVEL=tsa_top CHECK_DB=$< CHECK_FLOORPLAN_DB=$(TOP)/2_floorplan.odb \
	  CHECK_FLOW="$(wildcard flow/top/*.tcl)" CHECK_LIMITS=signoff/tsa_top.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $@.log > $@; cat $@; exit $$status

# WHOLE SIGN-OFF
# Every level from synthesis to GDS, then signoff and the own checks at both
# levels, for revision A0 and then A1. Each step runs whatever the ones before
# it gave; the summary lists every step's verdict, and make fails when any
# step failed. A sign-off step passes only when the last verdict line of its
# log is SIGNOFF PASS. Not part of CI.
SIGNOFF_STEPS := \
  "tile build:$(MAKE) tile" \
  "top build:$(MAKE) top-gds" \
  "tile signoff:signoff run signoff/tsa_tile.toml -j $(THREADS)" \
  "top signoff:signoff run signoff/tsa_top.toml -j $(THREADS)" \
  "tile floorplan and scan:$(MAKE) $(FINAL_CHECKS)/floorplan_tsa_tile.txt" \
  "top floorplan and scan:$(MAKE) $(FINAL_CHECKS)/floorplan_tsa_top.txt" \
  "clock trees:$(MAKE) $(foreach level,$(TILE) $(TOP),$(foreach corner,SS FF,$(level)/reports/6_final_clock_$(corner).txt))" \
  "flat timing:$(MAKE) top-flat" \
  "four-state:$(MAKE) four-state four-state-final" \
  "scan shift:$(MAKE) scan-shift-kit" \
  "A1 tile build:$(MAKE) tile-a1" \
  "A1 tile signoff:$(MAKE) tile-a1-signoff" \
  "A1 top build:$(MAKE) top-a1" \
  "A1 top signoff:$(MAKE) top-a1-signoff" \
  "A1 flat timing, scan shift and four-state:$(MAKE) top-a1-checks"

.PHONY: signoff
signoff:
	mkdir -p $(FINAL_CHECKS)
	: > $(FINAL_CHECKS)/summary.txt
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; command=$${step#*:}; \
	  echo "== $$name: $$command"; \
	  if $$command 2>&1 | tee $(FINAL_CHECKS)/"$$name".log; then verdict=PASS; else verdict=FAIL; fi; \
	  case $$name in *signoff) grep '^SIGNOFF ' $(FINAL_CHECKS)/"$$name".log | tail -n 1 | grep -q '^SIGNOFF PASS' || verdict=FAIL;; esac; \
	  echo "$$verdict $$name" | tee -a $(FINAL_CHECKS)/summary.txt; \
	done
	! grep -q '^FAIL' $(FINAL_CHECKS)/summary.txt
