source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/top/scan_stitch.tcl
source flow/common/spares.tcl

read_db $build/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6

# SCAN CHAINS
top_scan_stitch $reports/scan_chains.txt

# SPARE CELLS
# After the chains and before the repair of the placement stage, as in the
# tile
place_spares tsa_top $reports/spares.txt

# CHECKPOINT
write_db $build/4_1_global.odb
estimate_parasitics -placement
report_stage 4_1_global
