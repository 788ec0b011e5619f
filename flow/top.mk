TOP ?= build/tsa_top
# The database that the GDS, the sign-off files and the own checks take: the
# routed top after the ECO stage, which repairs what the extracted route
# shows (one net's slew in run top-views) and routes only the nets it changed.
TOP_FINAL = $(TOP)/7_eco
# Pinned, since placement and routing repeat exactly only at one thread count.
TOP_THREADS ?= 12
TILE_VIEWS ?= $(TILE)/views
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/lib/tsa_clock_gate.sv rtl/lib/tsa_reset_sync.sv \
  rtl/lib/tsa_sram_256x128.sv rtl/lib/tsa_sync.sv
TOP_SDC := constraints/tsa_top.sdc
TOP_TILE_VIEWS := $(TILE_VIEWS)/tsa_tile.lef $(TILE_VIEWS)/tsa_tile_SS.lib
TOP_SCRIPTS := $(call content,flow/common/load.tcl flow/common/report.tcl)

# One openroad session a stage, timed into the stage's log, with the settings
# in $(3) for this session alone
top_openroad = mkdir -p $(TOP)/logs $(TOP)/reports && start=$$(date +%s) && \
  $(3) openroad -exit -no_init -no_splash $(1) 2>&1 | tee $(TOP)/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP)/reports/runtime.txt

# The routing heat map is filled only with the GUI, which runs offscreen.
top_openroad_gui = mkdir -p $(TOP)/logs $(TOP)/reports && start=$$(date +%s) && \
  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash $(1) 2>&1 | tee $(TOP)/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP)/reports/runtime.txt

# The tiles are black boxes here, timed by the placed tile's SS view.
$(TOP)/%: export THREADS := $(TOP_THREADS)
$(TOP)/%: export DESIGN_TOP := tsa_top
$(TOP)/%: export BUILD := $(TOP)
$(TOP)/%: export REPORT_DIR := $(TOP)/reports
$(TOP)/%: export SDC_FILE := $(TOP_SDC)
$(TOP)/%: export MAX_ROUTING_LAYER := M7
$(TOP)/%: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP)/abstract/tsa_tile.lef
$(TOP)/%: export MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(TILE_VIEWS)/tsa_tile_SS.lib

# From the clock tree on, each corner reads the tile's own view for it.
$(TOP)/%: export MACRO_LIBS_SS := $(NLDM)/fakeram_256x128.lib $(TILE_VIEWS)/tsa_tile_SS.lib
$(TOP)/%: export MACRO_LIBS_FF := $(NLDM)/fakeram_256x128.lib $(TILE_VIEWS)/tsa_tile_FF.lib

# SLVT stays barred at the top until a path needs it. The stages run in the
# SDC's flow mode, with scan_en free. Both settings are private, so that a tile
# built on the way keeps its own.
TOP_STAGES := $(TOP)/1_synth.v $(TOP)/2_floorplan.odb $(TOP)/3_pdn.odb $(TOP)/4_1_global.odb $(TOP)/4_place.odb \
  $(TOP)/5_groute.odb $(TOP)/5_cts.odb $(TOP)/6_1_grt.odb $(TOP)/6_final.odb $(TOP)/7_eco.odb
$(TOP_STAGES): private export DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
$(TOP_STAGES): private export SIGNOFF_MODE := flow

top-modules: $(TOP)/reports/module_cells.txt
.PHONY: top-modules top top-synth top-floorplan top-pdn top-place top-groute top-cts top-route top-gds top-flat top-check clean-top
top: top-gds
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-groute: $(TOP)/5_groute.odb
top-cts: $(TOP)/5_cts.odb $(TOP)/reports/5_cts_clock_SS.txt $(TOP)/reports/5_cts_clock_FF.txt $(TOP)/reports/5_cts.png
top-route: $(TOP)/6_final.odb $(TOP)/reports/6_final_clock_SS.txt $(TOP)/reports/6_final_clock_FF.txt \
  $(TOP)/reports/6_final.png $(TOP)/reports/6_final_clock.png
top-gds: top-route $(TOP_FINAL).gds
top-flat: $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP)/reports/flat_$(mode)_$(corner).txt))

# SYNTHESIS
$(TOP)/1_synth.v: export RTL_FILES := $(TOP_RTL)
$(TOP)/1_synth.v: export SYNTH_PARAMS :=
$(TOP)/1_synth.v: export SYNTH_NETLIST := $(TOP)/1_synth.v
$(TOP)/1_synth.v: export CLOCK_PERIOD_PS := 1000
$(TOP)/1_synth.v: export ABC_SCRIPT := flow/common/abc_speed.script
$(TOP)/1_synth.v: $(call content,$(TOP_RTL) flow/common/synth.tcl flow/common/abc_speed.script flow/common/cell_count.tcl) $(TOP_TILE_VIEWS)
	mkdir -p $(TOP)/logs $(TOP)/reports
	start=$$(date +%s); yosys -c flow/common/synth.tcl -q -l $(TOP)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(TOP)/reports/runtime.txt
	tclsh flow/common/cell_count.tcl $(TOP)/1_synth.v | tee $(TOP)/reports/1_synth_cells.txt

# CELLS BY MODULE
# The same RTL, libraries and ABC script as the synthesis above, with every
# module kept apart, for the top's cells by unit (flow/common/module_cells.py).
# It builds nothing that a later stage reads.
$(TOP)/reports/module_cells.txt: export RTL_FILES := $(TOP_RTL)
$(TOP)/reports/module_cells.txt: export MODULE_STAT := $(TOP)/modules/stat.json
$(TOP)/reports/module_cells.txt: export CLOCK_PERIOD_PS := 1000
$(TOP)/reports/module_cells.txt: export ABC_SCRIPT := flow/common/abc_speed.script
$(TOP)/reports/module_cells.txt: $(call content,$(TOP_RTL) flow/common/synth_modules.tcl flow/common/module_cells.py flow/common/abc_speed.script) $(TOP_TILE_VIEWS)
	mkdir -p $(TOP)/modules $(TOP)/reports
	yosys -c flow/common/synth_modules.tcl -q -l $(TOP)/modules/synth.log
	python3 flow/common/module_cells.py $(TOP)/modules/stat.json | tee $@

# TILE ABSTRACT
# A run-time copy of the tile's LEF whose M3 pins have the kit's M3 width
# (flow/top/tile_abstract.py), so that the router can reach them.
$(TOP)/abstract/tsa_tile.lef: $(TILE_VIEWS)/tsa_tile.lef $(call content,flow/top/tile_abstract.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/top/tile_abstract.py $< $@

# FLOORPLAN, POWER GRID, PLACEMENT
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP_TILE_VIEWS) $(TOP)/abstract/tsa_tile.lef \
  $(call content,flow/top/floorplan.tcl flow/common/scan.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	$(call top_openroad,flow/top/floorplan.tcl,2_floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb $(call content,flow/top/pdn.tcl) $(TOP_SCRIPTS)
	$(call top_openroad,flow/top/pdn.tcl,3_pdn)

# The top's flops whose next value a reset forces, by name, so that the scan
# stitch can end every chain on one
$(TOP)/reset_registers.txt: export RTL_FILES := $(TOP_RTL)
$(TOP)/reset_registers.txt: export RESET_REGISTERS := $(TOP)/reset_registers.txt
$(TOP)/reset_registers.txt: $(call content,$(TOP_RTL) flow/top/reset_registers.tcl) $(TOP_TILE_VIEWS)
	mkdir -p $(TOP)/logs
	yosys -c flow/top/reset_registers.tcl -q -l $(TOP)/logs/reset_registers.log

$(TOP)/4_1_global.odb: $(TOP)/3_pdn.odb $(TOP)/reset_registers.txt \
  $(call content,flow/top/global_place.tcl flow/top/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	$(call top_openroad,flow/top/global_place.tcl,4_1_global)

$(TOP)/4_place.odb: $(TOP)/4_1_global.odb \
  $(call content,flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/picture.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	$(call top_openroad,flow/top/place.tcl,4_place)
	PICTURE_DB=$@ PICTURE_PNG=$(TOP)/reports/4_place.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash \
	  -exit flow/common/picture.tcl > $(TOP)/logs/4_place_picture.log 2>&1

$(TOP)/5_groute.odb: $(TOP)/4_place.odb $(call content,flow/top/groute.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	$(call top_openroad_gui,flow/top/groute.tcl,5_groute)

# CLOCK TREE
# From here on each stage loads both corners, the tile's own view in each,
# so that repair sees setup at SS and hold at FF.
TOP_CORNERS := CORNERS="SS FF"
TOP_LATE_SCRIPTS := $(call content,flow/common/load.tcl flow/common/report.tcl) $(TILE_VIEWS)/tsa_tile_SS.lib $(TILE_VIEWS)/tsa_tile_FF.lib

$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(call content,flow/top/cts.tcl flow/top/clock_tree.tcl flow/common/clock_arrival.tcl flow/top/scan_stitch.tcl $(TOP_SDC)) $(TOP_LATE_SCRIPTS)
	$(call top_openroad,flow/top/cts.tcl,5_cts,$(TOP_CORNERS))

$(TOP)/reports/5_cts_clock_%.txt: $(TOP)/5_cts.odb $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call top_openroad,flow/common/clock_report.tcl,5_cts_clock_$*,STAGE=5_cts CORNER=$*)

# ROUTING
$(TOP)/6_1_grt.odb: $(TOP)/5_cts.odb $(call content,flow/top/global_route.tcl $(TOP_SDC)) $(TOP_LATE_SCRIPTS)
	$(call top_openroad,flow/top/global_route.tcl,6_1_grt,$(TOP_CORNERS))

$(TOP)/6_2_route.odb: $(TOP)/6_1_grt.odb $(call content,flow/common/detail_route.tcl flow/common/load.tcl)
	$(call top_openroad,flow/common/detail_route.tcl,6_2_route)

$(TOP)/6_final.odb: $(TOP)/6_2_route.odb $(call content,flow/common/finish.tcl $(TOP_SDC)) $(TOP_LATE_SCRIPTS)
	$(call top_openroad,flow/common/finish.tcl,6_final,$(TOP_CORNERS))

# ECO
# Electrical and hold repair on the routed top, against its extracted
# parasitics: only the nets whose pins changed are routed again, and every
# other wire is kept. The stage stops without a database when its route
# leaves a marker.
.PHONY: top-eco
top-eco: $(TOP)/7_eco.gds
$(TOP)/7_eco.odb: $(TOP)/6_final.odb \
  $(call content,flow/top/eco.tcl flow/top/eco_nets.tcl flow/top/eco_route.tcl flow/top/eco_check.tcl flow/top/eco_compare.py $(TOP_SDC)) $(TOP_LATE_SCRIPTS)
	$(call top_openroad,flow/top/eco.tcl,7_eco,$(TOP_CORNERS))

$(TOP)/reports/6_final_clock_%.txt: $(TOP)/6_final.odb $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call top_openroad,flow/common/clock_report.tcl,6_final_clock_$*,STAGE=6_final CORNER=$* SPEF=$(TOP)/6_final.spef)

# GDS
# The kit's cells and the tile's layout stay instances of their own GDS cells.
# The platform has no layout of either SRAM, which stay empty black boxes.
# TILE_GDS is given in the recipe alone, so that a tile streamed on the way
# does not inherit it.
$(TOP)/%.gds: $(TOP)/%.odb $(TILE)/6_final.gds $(call content,flow/common/stream.py)
	mkdir -p $(TOP)/logs $(TOP)/reports; start=$$(date +%s); TILE_GDS=$(TILE)/6_final.gds $(PYTHON_EXE) flow/common/stream.py $(TOP)/$*.def $@ 2>&1 | tee $(TOP)/logs/$*_gds.log; \
	echo "$*_gds $$(( $$(date +%s) - start )) s" >> $(TOP)/reports/runtime.txt

# PICTURES
# Standard cells are drawn only at 1400 pixels across, and wires at 900.
$(TOP)/reports/5_cts.png: PICTURE_WIDTH := 1400
$(TOP)/reports/6_final.png: PICTURE_LAYERS := M2 M3 M4 M5 M6 M7
$(TOP)/reports/6_final.png: PICTURE_NETS := Signal Clock
$(TOP)/reports/6_final_clock.png: PICTURE_LAYERS := M4 M5 M6 M7
$(TOP)/reports/6_final_clock.png: PICTURE_NETS := Clock
$(TOP)/reports/5_cts.png $(TOP)/reports/6_final.png $(TOP)/reports/6_final_clock.png: $(call content,flow/common/picture.tcl)
	PICTURE_DB=$(TOP)/$(firstword $(subst _clock, ,$(basename $(@F)))).odb PICTURE_PNG=$@ \
	  PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_NETS="$(PICTURE_NETS)" PICTURE_WIDTH=$(or $(PICTURE_WIDTH),900) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/$(basename $(@F))_picture.log 2>&1
$(TOP)/reports/5_cts.png: $(TOP)/5_cts.odb
$(TOP)/reports/6_final.png $(TOP)/reports/6_final_clock.png: $(TOP)/6_final.odb

# FLAT TIMING
# Both levels' routed netlists, each tile's parasitics under its instance,
# one mode and corner a session. The timer's thread count changes no figure.
FLAT_THREADS ?= $(TOP_THREADS)
$(TOP)/reports/flat_%.txt: $(TOP_FINAL).odb $(TILE)/6_final.odb $(call content,flow/top/flat_timing.tcl $(TOP_SDC))
	mkdir -p $(TOP)/logs && start=$$(date +%s) && \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) TILE_BUILD=$(TILE) FLAT_STAGE=$(notdir $(TOP_FINAL)) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/top/flat_timing.tcl 2>&1 | tee $(TOP)/logs/flat_$*.log && \
	  echo "flat_$* $$(( $$(date +%s) - start )) s" >> $(TOP)/reports/runtime.txt

# BUMP SOURCES
# The [power] sources of signoff/tsa_top.toml follow the M9 straps.
.PHONY: top-bump-sources
top-bump-sources: $(TOP)/3_pdn.odb $(call content,flow/top/bump_sources.tcl)
	BUILD=$(TOP) openroad -exit -no_init -no_splash flow/top/bump_sources.tcl

# CHECKS
# Constraints in both sign-off modes, macros, keep-out, supplies and scan on
# the placed top.
top-check: $(TOP)/reports/check_func.txt $(TOP)/reports/check_shift.txt
$(TOP)/reports/check_%.txt: $(TOP)/4_place.odb $(call content,flow/top/check.tcl $(TOP_SDC)) $(TOP_SCRIPTS)
	export SIGNOFF_MODE=$* && $(call top_openroad,flow/top/check.tcl,check_$*)

clean-top:
	rm -rf $(TOP)
