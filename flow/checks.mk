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

# The same with the kit's models for every cell, for make signoff. The spoiled
# copies run SCAN_SHIFT_JOBS at a time.
SCAN_SHIFT_JOBS ?= $(THREADS)
.PHONY: scan-shift-kit
scan-shift-kit: $(TOP_FINAL).odb $(TILE)/6_final.odb
	TOP_NETLIST=$(TOP_FINAL).v scripts/scan_shift.sh --kit
	TOP_NETLIST=$(TOP_FINAL).v SCAN_SHIFT_JOBS=$(SCAN_SHIFT_JOBS) scripts/scan_shift.sh --kit --bad

# FLOORPLAN AND SCAN OF THE ROUTED LEVELS
FINAL_CHECKS := build/final_checks
$(FINAL_CHECKS)/floorplan_tsa_tile.txt: $(TILE)/6_final.odb $(TILE)/2_floorplan.odb $(call content,scripts/check_floorplan.tcl)
	mkdir -p $(@D)
	CHECK_LEVEL=tsa_tile CHECK_DB=$< CHECK_FLOORPLAN_DB=$(TILE)/2_floorplan.odb CHECK_ROUTED=1 \
	  CHECK_FLOW="$(wildcard flow/tile/*.tcl)" CHECK_LIMITS=signoff/tsa_tile.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $@.log > $@; cat $@; exit $$status

$(FINAL_CHECKS)/floorplan_tsa_top.txt: $(TOP_FINAL).odb $(TOP)/2_floorplan.odb $(call content,scripts/check_floorplan.tcl)
	mkdir -p $(@D)
	CHECK_LEVEL=tsa_top CHECK_DB=$< CHECK_FLOORPLAN_DB=$(TOP)/2_floorplan.odb CHECK_ROUTED=1 \
	  CHECK_FLOW="$(wildcard flow/top/*.tcl)" CHECK_LIMITS=signoff/tsa_top.limits.toml \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $@.log > $@; cat $@; exit $$status

# WHOLE SIGN-OFF
# Every level from synthesis to GDS, then signoff and the own checks at both
# levels, for revision A0 and then A1, in side-by-side lanes
# (scripts/whole_signoff.sh). The summary in $(FINAL_CHECKS)/summary.txt lists
# every step's verdict, and make fails when any step failed. Not part of CI.
.PHONY: signoff
signoff:
	MAKE="$(MAKE)" OUT=$(FINAL_CHECKS) TILE=$(TILE) TOP=$(TOP) scripts/whole_signoff.sh

# BENCH PROBE
# Monitors bound into the RTL show that no bench run lets a result buffer's
# watermark hold its lane, and that the fill_order run offers a unicast beat
# right after a broadcast beat with the target's fill_ready low and high. The
# spoiled inputs must be rejected.
.PHONY: bench-probe
bench-probe:
	scripts/bench_probe.sh
	scripts/bench_probe.sh --bad

# PHASE PROBE
# The held-fill run stall_a1 with its results at 64 phases against the egress
# stalls: this commit, release 1.1, each with the top RTL of commit 8e87e34,
# and A0 against A1's bar (scripts/phase_probe.sh, runs record bench-1.2).
# A measurement, not a check; not part of CI.
.PHONY: phase-probe
phase-probe:
	scripts/phase_probe.sh --jobs 4
