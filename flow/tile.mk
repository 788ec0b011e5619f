TILE ?= build/tsa_tile
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/lib/tsa_clock_gate.sv rtl/lib/tsa_sram_256x32.sv
TILE_PARAMS ?=
TILE_SDC := constraints/tsa_tile.sdc
TILE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TILE_MACRO_LIBS := $(NLDM)/fakeram7_256x32.lib
TILE_SCRIPTS := $(call content,flow/common/load.tcl flow/common/report.tcl) $(KIT_LIBS)

# One openroad session a stage, timed into the stage's log, with the settings
# in $(3) for this session alone
tile_openroad = mkdir -p $(TILE)/logs $(TILE)/reports && start=$$(date +%s) && \
  $(3) openroad -exit -no_init -no_splash $(1) 2>&1 | tee $(TILE)/logs/$(2).log && \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TILE)/reports/runtime.txt

$(TILE)/%: export THREADS := $(THREADS)
$(TILE)/%: export DESIGN_TOP := tsa_tile
$(TILE)/%: export BUILD := $(TILE)
$(TILE)/%: export REPORT_DIR := $(TILE)/reports
$(TILE)/%: export SDC_FILE := $(TILE_SDC)
$(TILE)/%: export MAX_ROUTING_LAYER := M6
$(TILE)/%: export MACRO_LEFS := $(TILE_MACRO_LEFS)
$(TILE)/%: export MACRO_LIBS := $(TILE_MACRO_LIBS)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-grt tile-route tile-gds tile-views ci-tile clean-tile
tile: tile-pdn tile-place tile-cts tile-route tile-gds tile-views
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb $(TILE)/3_pdn.png
tile-place: $(TILE)/4_place.odb $(TILE)/4_place.png
tile-cts: $(TILE)/5_cts.odb $(TILE)/reports/5_cts_clock_SS.txt $(TILE)/reports/5_cts_clock_FF.txt
tile-grt: $(TILE)/6_1_grt.odb
tile-route: $(TILE)/6_final.odb $(TILE)/6_final.png $(TILE)/6_final_clock.png $(TILE)/reports/6_final_clock_SS.txt $(TILE)/reports/6_final_clock_FF.txt
tile-gds: $(TILE)/6_final.gds
tile-views: $(TILE)/views/tsa_tile.lef $(TILE)/views/tsa_tile.sdc $(foreach corner,SS TT FF,$(TILE)/views/tsa_tile_$(corner).lib)

# SYNTHESIS
$(TILE)/1_synth.v: export RTL_FILES := $(TILE_RTL)
$(TILE)/1_synth.v: export SYNTH_PARAMS := $(TILE_PARAMS)
$(TILE)/1_synth.v: export SYNTH_NETLIST := $(TILE)/1_synth.v
$(TILE)/1_synth.v: export CLOCK_PERIOD_PS := 1000
$(TILE)/1_synth.v: export ABC_SCRIPT := flow/common/abc_speed.script
$(TILE)/1_synth.v: $(call content,$(TILE_RTL) flow/common/synth.tcl flow/common/abc_speed.script flow/common/cell_count.tcl) $(KIT_LIBS)
	mkdir -p $(TILE)/logs $(TILE)/reports
	start=$$(date +%s); yosys -c flow/common/synth.tcl -q -l $(TILE)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(TILE)/reports/runtime.txt
	{ tclsh flow/common/cell_count.tcl $@; grep 'Chip area' $(TILE)/reports/synth_stat.txt; } | tee $(TILE)/reports/1_synth_cells.txt

# FLOORPLAN, POWER GRID, PLACEMENT
$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(call content,flow/tile/floorplan.tcl flow/common/scan.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/floorplan.tcl,2_floorplan)

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(call content,flow/tile/pdn.tcl) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/pdn.tcl,3_pdn)

$(TILE)/4_1_global.odb: $(TILE)/3_pdn.odb $(call content,flow/tile/global_place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/global_place.tcl,4_1_global)

$(TILE)/4_place.odb: $(TILE)/4_1_global.odb $(call content,flow/tile/detail_place.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/detail_place.tcl,4_place,CORNERS="SS FF")

# CLOCK TREE
$(TILE)/5_cts.odb: $(TILE)/4_place.odb $(call content,flow/tile/cts.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/cts.tcl,5_cts,CORNERS="SS FF")

$(TILE)/reports/5_cts_clock_%.txt: $(TILE)/5_cts.odb $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call tile_openroad,flow/common/clock_report.tcl,5_cts_clock_$*,STAGE=5_cts CORNER=$*)

# ROUTING
$(TILE)/6_1_grt.odb: $(TILE)/5_cts.odb $(call content,flow/tile/global_route.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/global_route.tcl,6_1_grt,CORNERS="SS FF")

$(TILE)/6_2_route.odb: $(TILE)/6_1_grt.odb $(call content,flow/common/detail_route.tcl) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/common/detail_route.tcl,6_2_route)

$(TILE)/6_final.odb: $(TILE)/6_2_route.odb $(call content,flow/common/finish.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/common/finish.tcl,6_final,CORNERS="SS FF")

$(TILE)/reports/6_final_clock_%.txt: $(TILE)/6_final.odb $(call content,flow/common/clock_report.tcl flow/common/clock_arrival.tcl)
	$(call tile_openroad,flow/common/clock_report.tcl,6_final_clock_$*,STAGE=6_final CORNER=$* SPEF=$(TILE)/6_final.spef)

# GDS
# The kit's cells stay instances of their own GDS cells. The platform has no
# layout of the SRAM, which stays an empty black box.
PYTHON_EXE ?= python3
$(TILE)/6_final.gds: $(TILE)/6_final.odb $(call content,flow/common/stream.py)
	start=$$(date +%s); $(PYTHON_EXE) flow/common/stream.py $(TILE)/6_final.def $@ 2>&1 | tee $(TILE)/logs/6_gds.log; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(TILE)/reports/runtime.txt

# PICTURES
$(TILE)/3_pdn.png: PICTURE_LAYERS := M5 M6
$(TILE)/6_final.png: PICTURE_LAYERS := M1 M2 M3 M4 M5 M6
$(TILE)/6_final.png: PICTURE_NETS := Signal Clock
$(TILE)/6_final.png: PICTURE_WIDTH := 900
$(TILE)/6_final_clock.png: PICTURE_LAYERS := M4 M5 M6
$(TILE)/6_final_clock.png: PICTURE_NETS := Clock
$(TILE)/6_final_clock.png: PICTURE_WIDTH := 900
tile_picture = PICTURE_DB=$(1) PICTURE_PNG=$@ PICTURE_LAYERS="$(PICTURE_LAYERS)" PICTURE_NETS="$(PICTURE_NETS)" \
  PICTURE_WIDTH=$(or $(PICTURE_WIDTH),1400) QT_QPA_PLATFORM=offscreen \
  openroad -gui -no_init -no_splash -exit flow/common/picture.tcl > $(TILE)/logs/$(2)_picture.log 2>&1

$(TILE)/%.png: $(TILE)/%.odb $(call content,flow/common/picture.tcl)
	$(call tile_picture,$<,$*)

$(TILE)/6_final_clock.png: $(TILE)/6_final.odb $(call content,flow/common/picture.tcl)
	$(call tile_picture,$<,6_final_clock)

# VIEWS FOR THE TOP
# One session a corner, from the SDC without the driving cell (TILE_VIEW).
$(TILE)/views/tsa_tile.lef: $(TILE)/6_final.odb $(call content,flow/tile/abstract.tcl) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/abstract.tcl,7_abstract)

$(TILE)/views/tsa_tile.sdc: $(TILE)/6_final.odb $(call content,flow/tile/view_sdc.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/view_sdc.tcl,7_sdc,TILE_VIEW=1)

$(TILE)/views/tsa_tile_%.lib: $(TILE)/6_final.odb $(call content,flow/tile/timing_model.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/timing_model.tcl,7_timing_$*,CORNER=$* TILE_VIEW=1)

# CI
# Synthesis through global placement, then the constraint, macro and supply
# checks in each mode.
$(TILE)/reports/ci_%.txt: $(TILE)/4_1_global.odb $(call content,flow/tile/ci_check.tcl $(TILE_SDC)) $(TILE_SCRIPTS)
	$(call tile_openroad,flow/tile/ci_check.tcl,ci_$*,SIGNOFF_MODE=$*)

ci-tile: $(TILE)/reports/ci_func.txt $(TILE)/reports/ci_shift.txt

clean-tile:
	rm -rf $(TILE)
