A1_BUILD ?= build/a1
A1_SRC := $(A1_BUILD)/src
A1_STAMP := $(A1_BUILD)/src.stamp
A1_THREADS := 2
# Sign-off runs of the A1 configurations use as many cores as the main ones.
A1_SIGNOFF_JOBS ?= $(THREADS)
A1_PATCHES ?= $(sort $(wildcard eco/*.patch))
A1_TREE := Makefile design.json designs doc rtl sim tb model tests constraints signoff flow scripts
A1_BENCH_CONFIG ?= signoff/tsa_tile.toml

# PATCHED COPY
# The copy is the committed tree with every patch in eco/ applied in name
# order. The stamp holds a hash of the committed files under A1_TREE and each
# patch's SHA-256, and is rewritten only when they change, so the copy is
# remade only then; a commit elsewhere (README, runs/) leaves it. The rule
# holds a lock while it checks and remakes the copy, and every job inside the
# copy holds it shared (A1_IN_COPY), so two makes take turns, and a remake
# waits for a running sign-off instead of deleting its files. A patch that
# needs fuzz, was applied already or leaves a reject stops the rule with no
# stamp.
# The A0 bench runs on the A1 RTL alone with
#   make a1-bench A1_BUILD=build/a1/rtl_only A1_PATCHES=eco/a1_rtl.patch
# The copy's own make keeps its content stamps beside the copy, so that a
# copy laid anew from unchanged content reruns nothing.
A1_COPY_SETTINGS = TILE=$(abspath $(A1_BUILD))/tsa_tile KIT_BUILD=$(abspath $(A1_BUILD))/kit STAMPS=$(abspath $(A1_BUILD))/stamps
# Whatever works inside the copy holds the lock shared, so that the copy is
# not remade under a running job: a make that would remake it waits.
A1_IN_COPY = flock -s $(abspath $(A1_BUILD))/src.lock
.PHONY: a1-src a1-lint a1-bench a1-synth a1-force
a1-src: $(A1_STAMP)

$(A1_STAMP): a1-force
	mkdir -p $(A1_BUILD)
	exec 9> $(A1_BUILD)/src.lock; flock 9; \
	stamp="$$(git ls-tree -r HEAD -- $(A1_TREE) | sha256sum)"; \
	for patch in $(A1_PATCHES); do stamp="$$stamp"$$'\n'"$$(sha256sum $$patch)"; done; \
	if [ -f $@ ] && [ -d $(A1_SRC) ] && [ "$$(cat $@)" = "$$stamp" ]; then exit 0; fi; \
	rm -rf $@ $(A1_SRC); \
	mkdir -p $(A1_SRC); \
	git archive HEAD $(A1_TREE) | tar -x -C $(A1_SRC); \
	for patch in $(A1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(A1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch; \
	done; \
	echo "$$stamp" > $@

# LINT
# The tile alone, then the whole top, since the top instantiates the tile.
# Verilator's default warnings stop the rule. The -Wall list is kept in the
# log, where the frozen tile gives four unused inputs.
A1_TILE_FILES = $(A1_SRC)/rtl/lib/tsa_clock_gate.sv $(A1_SRC)/rtl/lib/tsa_sram_256x32.sv $(sort $(wildcard $(A1_SRC)/rtl/tile/*.sv))
A1_TOP_FILES = $(sort $(wildcard $(A1_SRC)/rtl/lib/*.sv) $(wildcard $(A1_SRC)/rtl/tile/*.sv) $(wildcard $(A1_SRC)/rtl/top/*.sv))
A1_MODELS = $(A1_SRC)/sim/fakeram7_256x32.sv $(A1_SRC)/sim/fakeram_256x128.sv $(A1_SRC)/sim/asap7_cells.sv

a1-lint: $(A1_STAMP)
	mkdir -p $(A1_BUILD)/lint
	verilator --lint-only --top-module tsa_tile $(A1_MODELS) $(A1_TILE_FILES) 2>&1 | tee $(A1_BUILD)/lint/verilator_tile.log
	verilator --lint-only --top-module tsa_top $(A1_MODELS) $(A1_TOP_FILES) 2>&1 | tee $(A1_BUILD)/lint/verilator_top.log
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module tsa_tile $(A1_MODELS) $(A1_TILE_FILES) 2>&1 | tee $(A1_BUILD)/lint/verilator_tile_all.log
	yosys -q -l $(A1_BUILD)/lint/yosys_tile.log -p "read_liberty -lib $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(TILE_MACRO_LIBS); \
	  read_slang --top tsa_tile $(A1_TILE_FILES); hierarchy -check -top tsa_tile"

# BENCH
# The bench runs of the copy's tile configuration, from the copy's root.
# Only SIGNOFF PARTIAL passes, since nothing may fail here.
a1-bench: $(A1_STAMP)
	out=$(abspath $(A1_BUILD))/bench; \
	cd $(A1_SRC) && $(A1_IN_COPY) signoff run $(A1_BENCH_CONFIG) --only bench -j $(A1_THREADS) --out $$out 2>&1 | tee $$out.log; \
	tail -n 1 $$out.log | grep -q '^SIGNOFF PARTIAL '

# SYNTHESIS
# The copy's own flow synthesizes the tile, so its cell count can be set
# against the A0 tile's.
a1-synth: $(A1_STAMP)
	$(A1_IN_COPY) $(MAKE) -C $(A1_SRC) $(A1_COPY_SETTINGS) $(abspath $(A1_BUILD))/tsa_tile/1_synth.v

# TILE ECO
# The A1 tile is the routed A0 tile with the grant patch of flow/tile/a1_eco.tcl,
# checked against the copy's synthesis. The A0 stages and their folder are only
# read. The stage reuses the selective route of the top's ECO.
A1_TILE ?= build/tsa_tile_a1
A1_SYNTH := $(A1_BUILD)/tsa_tile/1_synth.v
A1_ECO_SCRIPTS := $(call content,flow/tile/a1_eco.tcl flow/top/eco_check.tcl flow/top/eco_nets.tcl flow/top/eco_route.tcl flow/top/eco_compare.py)

a1_openroad = mkdir -p $(A1_TILE)/logs $(A1_TILE)/reports && start=$$(date +%s) && \
  $(3) openroad -exit -no_init -no_splash $(1) 2>&1 | tee $(A1_TILE)/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(A1_TILE)/reports/runtime.txt

$(A1_TILE)/%: export THREADS := $(A1_THREADS)
$(A1_TILE)/%: export DESIGN_TOP := tsa_tile
$(A1_TILE)/%: export BUILD := $(A1_TILE)
$(A1_TILE)/%: export REPORT_DIR := $(A1_TILE)/reports
$(A1_TILE)/%: export SDC_FILE := $(TILE_SDC)
$(A1_TILE)/%: export MAX_ROUTING_LAYER := M6
$(A1_TILE)/%: export MACRO_LEFS := $(TILE_MACRO_LEFS)
$(A1_TILE)/%: export MACRO_LIBS := $(TILE_MACRO_LIBS)

.PHONY: tile-a1 tile-a1-views
tile-a1: $(A1_TILE)/6_final.odb $(A1_TILE)/6_final.gds tile-a1-views \
  $(foreach corner,SS FF,$(A1_TILE)/reports/6_final_clock_$(corner).txt)
tile-a1-views: $(A1_TILE)/views/tsa_tile.lef $(A1_TILE)/views/tsa_tile.sdc \
  $(foreach corner,SS TT FF,$(A1_TILE)/views/tsa_tile_$(corner).lib)

$(A1_SYNTH): $(A1_STAMP)
	$(A1_IN_COPY) $(MAKE) -C $(A1_SRC) $(A1_COPY_SETTINGS) $(abspath $@)

$(A1_TILE)/6_final.odb: $(TILE)/6_final.odb $(A1_SYNTH) $(A1_ECO_SCRIPTS) $(call content,$(TILE_SDC)) $(TILE_SCRIPTS)
	$(call a1_openroad,flow/tile/a1_eco.tcl,6_final,CORNERS="SS FF" A1_START=$(TILE) A1_SYNTH=$(A1_SYNTH))

$(A1_TILE)/reports/6_final_clock_%.txt: $(A1_TILE)/6_final.odb $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call a1_openroad,flow/common/clock_report.tcl,6_final_clock_$*,STAGE=6_final CORNER=$* SPEF=$(A1_TILE)/6_final.spef)

$(A1_TILE)/6_final.gds: $(A1_TILE)/6_final.odb $(call content,flow/common/stream.py)
	start=$$(date +%s); $(PYTHON_EXE) flow/common/stream.py $(A1_TILE)/6_final.def $@ 2>&1 | tee $(A1_TILE)/logs/6_gds.log; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(A1_TILE)/reports/runtime.txt

# VIEWS FOR THE TOP
# The tile's own view scripts, one session a corner.
$(A1_TILE)/views/tsa_tile.lef: $(A1_TILE)/6_final.odb $(call content,flow/tile/abstract.tcl) $(TILE_SCRIPTS)
	$(call a1_openroad,flow/tile/abstract.tcl,7_abstract)

$(A1_TILE)/views/tsa_tile.sdc: $(A1_TILE)/6_final.odb $(call content,flow/tile/view_sdc.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call a1_openroad,flow/tile/view_sdc.tcl,7_sdc,TILE_VIEW=1)

$(A1_TILE)/views/tsa_tile_%.lib: $(A1_TILE)/6_final.odb $(call content,flow/tile/timing_model.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call a1_openroad,flow/tile/timing_model.tcl,7_timing_$*,CORNER=$* TILE_VIEW=1)

# SIGN-OFF
# signoff/tsa_tile_a1.toml runs from the copy's root, so that its design file
# names the A1 RTL and bench. A run lists among its inputs only the files
# under its root, and the top's levels check looks there for the tile's GDS,
# so the layouts and the A1 synthesis are linked into the copy's build folder
# under fixed names (a1_links), and the configurations name them so. The
# copy's build folder itself stays its own, since make keeps its content
# stamps there. The lock is compared from the main root, since the copy has no
# lock beside it. The configuration and runs/signoff.csv are copied in from
# the working tree first, since the copy holds only what was committed and no
# runs/. A run with --record writes its rows into the copy's runs/signoff.csv,
# and they then replace the tsa_tile_a1 rows of the main one.
# A1_SIGNOFF_ARGS narrows a run, for example to --only equiv,rtl.
A1_SIGNOFF_ARGS ?=
a1_links = mkdir -p $(A1_SRC)/build $(A1_SRC)/runs && \
  ln -sfn $(abspath $(TILE)) $(A1_SRC)/build/tsa_tile && \
  ln -sfn $(abspath $(A1_TILE)) $(A1_SRC)/build/tsa_tile_a1 && \
  ln -sfn $(abspath $(A1_BUILD))/tsa_tile $(A1_SRC)/build/a1_synthesis && \
  ln -sfn $(abspath $(TOP)) $(A1_SRC)/build/tsa_top && \
  ln -sfn $(abspath $(A1_TOP)) $(A1_SRC)/build/tsa_top_a1
# A run of the lock alone judges nothing where no lock is there to compare
# (a clone elsewhere), and its verdict is then FAIL, so the lock's own line
# decides: PASS, or N/A where there is no lock. A lock that differs, a crash
# or a missing line fails.
# $(1) configuration, $(2) output folder
a1_lock = { signoff run $(1) --only lock --out $(2) 2>&1 || true; } | tee $(2).log && \
  grep -Eq '^(PASS|N/A) +lock ' $(2).log
.PHONY: tile-a1-signoff
tile-a1-signoff: $(A1_STAMP)
	mkdir -p $(A1_TILE)
	$(a1_links)
	$(call a1_lock,signoff/tsa_tile_a1.toml,$(abspath $(A1_TILE))/signoff_lock)
	cp signoff/tsa_tile_a1.toml $(A1_SRC)/signoff/tsa_tile_a1.toml
	cp runs/signoff.csv $(A1_SRC)/runs/signoff.csv
	out=$(abspath $(A1_TILE))/signoff; \
	cd $(A1_SRC) && $(A1_IN_COPY) signoff run signoff/tsa_tile_a1.toml -j $(A1_SIGNOFF_JOBS) --out $$out \
	  $(A1_SIGNOFF_ARGS) 2>&1 | tee $$out.log
	if [[ " $(A1_SIGNOFF_ARGS) " == *" --record "* ]]; then \
	  { head -n 1 runs/signoff.csv; \
	    { tail -n +2 runs/signoff.csv | grep -v '^tsa_tile_a1,'; grep '^tsa_tile_a1,' $(A1_SRC)/runs/signoff.csv; } | LC_ALL=C sort -t, -k1,1 -k2,2; \
	  } > $(A1_TILE)/signoff.csv; \
	  mv $(A1_TILE)/signoff.csv runs/signoff.csv; \
	fi
