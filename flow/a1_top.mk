A1_TOP ?= build/tsa_top_a1
A1_TOP_FINAL ?= $(A1_TOP)/6_final
A1_TILE_VIEWS = $(A1_TILE)/views

# The A1 top is the routed A0 top with the A1 tile in its four places. Nothing
# of the top is placed or routed again, and only the tile's views and layout
# change. The settings are given in each recipe, because a pattern's variables
# would also reach a tile stage that make builds on the way, and GNU make 4.4
# exports none that is private to a pattern.
A1_TOP_SETTINGS = THREADS=$(A1_THREADS) DESIGN_TOP=tsa_top BUILD=$(A1_TOP) REPORT_DIR=$(A1_TOP)/reports SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(A1_TOP)/abstract/tsa_tile.lef" \
  MACRO_LIBS_SS="$(NLDM)/fakeram_256x128.lib $(A1_TILE_VIEWS)/tsa_tile_SS.lib" \
  MACRO_LIBS_FF="$(NLDM)/fakeram_256x128.lib $(A1_TILE_VIEWS)/tsa_tile_FF.lib"

a1_top_openroad = mkdir -p $(A1_TOP)/logs $(A1_TOP)/reports && start=$$(date +%s) && \
  $(A1_TOP_SETTINGS) $(3) openroad -exit -no_init -no_splash $(1) 2>&1 | tee $(A1_TOP)/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(A1_TOP)/reports/runtime.txt

.PHONY: top-a1 top-a1-flat top-a1-scan-shift top-a1-four-state top-a1-checks top-a1-signoff top-a1-bump-sources
top-a1: $(A1_TOP_FINAL).odb $(A1_TOP_FINAL).gds $(foreach corner,SS FF,$(A1_TOP)/reports/6_final_clock_$(corner).txt)
top-a1-flat: $(foreach mode,func shift,$(foreach corner,SS FF,$(A1_TOP)/reports/flat_$(mode)_$(corner).txt))
top-a1-checks: top-a1-flat top-a1-scan-shift top-a1-four-state

# TILE ABSTRACT
# The same run-time copy of the tile's LEF as the A0 top's (flow/top.mk)
$(A1_TOP)/abstract/tsa_tile.lef: $(A1_TILE_VIEWS)/tsa_tile.lef $(call content,flow/top/tile_abstract.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/tile_abstract.py $< $@

# DATABASE
# The A0 top's routed DEF is read against the A1 tile's abstract, and the
# parasitics and timing of the result are written as for a finished stage
# (flow/top/a1_database.tcl). The A1 tile keeps the outline, pins and metal of
# A0, so its abstract must equal the one that the top was routed to. A
# different abstract stops the rule, because the top's routing was never
# checked against it.
$(A1_TOP_FINAL).odb: $(TOP_FINAL).odb $(TOP)/abstract/tsa_tile.lef $(A1_TOP)/abstract/tsa_tile.lef \
  $(A1_TILE_VIEWS)/tsa_tile_SS.lib $(A1_TILE_VIEWS)/tsa_tile_FF.lib $(call content,flow/top/a1_database.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	if ! cmp $(TOP)/abstract/tsa_tile.lef $(A1_TOP)/abstract/tsa_tile.lef; then \
	  echo "The A1 tile's abstract differs from the one that $(TOP_FINAL).odb was routed to"; \
	  exit 1; \
	fi
	$(call a1_top_openroad,flow/top/a1_database.tcl,6_final,CORNERS="SS FF" A1_TOP_START=$(TOP_FINAL))

# CLOCK REPORTS
# The tiles' registers against the top's flops, by the A1 tile's view of each corner
$(A1_TOP)/reports/6_final_clock_%.txt: $(A1_TOP_FINAL).odb $(A1_TILE_VIEWS)/tsa_tile_%.lib \
  $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call a1_top_openroad,flow/common/clock_report.tcl,6_final_clock_$*,STAGE=6_final CORNER=$* SPEF=$(A1_TOP_FINAL).spef)

# GDS
# The A0 top's DEF, with the A1 tile's layout in every tile instance
$(A1_TOP_FINAL).gds: $(A1_TOP_FINAL).odb $(A1_TILE)/6_final.gds $(call content,flow/common/stream.py)
	start=$$(date +%s); $(A1_TOP_SETTINGS) TILE_GDS=$(A1_TILE)/6_final.gds \
	  $(PYTHON_EXE) flow/common/stream.py $(A1_TOP_FINAL).def $@ 2>&1 | tee $(A1_TOP)/logs/6_final_gds.log; \
	echo "6_final_gds $$(( $$(date +%s) - start )) s" >> $(A1_TOP)/reports/runtime.txt

# FLAT TIMING
# The top's routed netlist with the A1 tile's netlist and parasitics in every
# tile, one mode and corner a session
$(A1_TOP)/reports/flat_%.txt: $(A1_TOP_FINAL).odb $(A1_TILE)/6_final.odb $(call content,flow/top/flat_timing.tcl $(TOP_SDC))
	mkdir -p $(A1_TOP)/logs && start=$$(date +%s) && $(A1_TOP_SETTINGS) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) TILE_BUILD=$(A1_TILE) FLAT_STAGE=$(notdir $(A1_TOP_FINAL)) \
	  sta -no_init -no_splash -threads $(A1_THREADS) -exit flow/top/flat_timing.tcl 2>&1 | tee $(A1_TOP)/logs/flat_$*.log && \
	  echo "flat_$* $$(( $$(date +%s) - start )) s" >> $(A1_TOP)/reports/runtime.txt

# SCAN SHIFT
# Every chain of both levels with the kit's cell models, through the A1 tile
# netlist. The ECO adds no flop, so the chains are judged against the scan
# reports of the A0 tile and top; A1_SCAN_TILE names the tile folder whose
# report to take instead. Spoiled copies of the A1 tile netlist must be
# rejected for the step to pass.
A1_SCAN_TILE ?= $(TILE)
a1_scan_shift = SCAN_SHIFT_BUILD=$(A1_TOP)/scan_shift TILE=$(A1_SCAN_TILE) TILE_NETLIST=$(A1_TILE)/6_final.v \
  TOP=$(TOP) TOP_NETLIST=$(A1_TOP_FINAL).v SCAN_SHIFT_JOBS=$(A1_THREADS) scripts/scan_shift.sh --kit

top-a1-scan-shift: $(A1_TOP_FINAL).odb $(A1_TILE)/6_final.odb
	$(a1_scan_shift)
	$(a1_scan_shift) --bad

# FOUR-STATE SIMULATION
# From the copy's root, so that the RTL run is that of A1, then on the routed
# netlists of both levels. The bad input must be rejected as well.
top-a1-four-state: $(A1_STAMP) $(A1_TOP_FINAL).odb $(A1_TILE)/6_final.odb
	cd $(A1_SRC) && FOUR_STATE_BUILD=$(abspath $(A1_TOP))/four_state FOUR_STATE_NETLIST=$(abspath $(A1_TOP_FINAL)).v \
	  FOUR_STATE_TILE_NETLIST=$(abspath $(A1_TILE))/6_final.v $(A1_IN_COPY) scripts/four_state.sh
	cd $(A1_SRC) && FOUR_STATE_BUILD=$(abspath $(A1_TOP))/four_state $(A1_IN_COPY) scripts/four_state.sh --bad

# SIGN-OFF
# As for the A1 tile (a1_links): the lock is compared from the main root, the
# configuration and runs/signoff.csv are copied in from the working tree, and
# the rest runs from the copy's root, where the layouts are linked under fixed
# names so that the run lists them among its inputs. The A1 tile's own run
# (make tile-a1-signoff) must have passed on the same GDS: the top's power,
# ir and levels checks read its report, so the recipe stops at once without it. A run with --record
# writes its rows into the copy's runs/signoff.csv, and they then replace the
# tsa_top_a1 rows of the main one.
# A1_TOP_SIGNOFF_ARGS narrows a run, for example to --only logic,timing, and
# A1_TOP_SIGNOFF_OUT then gives it a folder of its own.
A1_TOP_SIGNOFF_ARGS ?=
A1_TOP_SIGNOFF_OUT ?= $(A1_TOP)/signoff
top-a1-signoff: $(A1_STAMP) $(A1_TOP_FINAL).odb $(A1_TOP_FINAL).gds $(A1_TOP)/abstract/tsa_tile.lef
	python3 -c "import json; exit(json.load(open('$(A1_TILE)/signoff/report.json'))['verdict'] != 'PASS')" 2>/dev/null || \
	  { echo "top-a1-signoff: $(A1_TILE)/signoff/report.json is missing or not SIGNOFF PASS: run make tile-a1-signoff first"; exit 1; }
	mkdir -p $(A1_TOP)
	$(a1_links)
	$(call a1_lock,signoff/tsa_top_a1.toml,$(abspath $(A1_TOP))/signoff_lock)
	cp signoff/tsa_top_a1.toml $(A1_SRC)/signoff/tsa_top_a1.toml
	cp runs/signoff.csv $(A1_SRC)/runs/signoff.csv
	out=$(abspath $(A1_TOP_SIGNOFF_OUT)); \
	cd $(A1_SRC) && $(A1_IN_COPY) signoff run signoff/tsa_top_a1.toml -j $(A1_SIGNOFF_JOBS) --out $$out \
	  -D a0_final=$(notdir $(TOP_FINAL)) $(A1_TOP_SIGNOFF_ARGS) 2>&1 | tee $$out.log
	if [[ " $(A1_TOP_SIGNOFF_ARGS) " == *" --record "* ]]; then \
	  { head -n 1 runs/signoff.csv; \
	    { tail -n +2 runs/signoff.csv | grep -v '^tsa_top_a1,'; grep '^tsa_top_a1,' $(A1_SRC)/runs/signoff.csv; } | LC_ALL=C sort -t, -k1,1 -k2,2; \
	  } > $(A1_TOP)/signoff.csv; \
	  mv $(A1_TOP)/signoff.csv runs/signoff.csv; \
	fi

# BUMP SOURCES
# The A1 top keeps the A0 power grid, so the [power] sources of
# signoff/tsa_top_a1.toml are written from the A0 top's grid.
top-a1-bump-sources: $(TOP)/3_pdn.odb $(call content,flow/top/bump_sources.tcl)
	BUILD=$(TOP) BUMP_SOURCES_CONFIG=signoff/tsa_top_a1.toml openroad -exit -no_init -no_splash flow/top/bump_sources.tcl
