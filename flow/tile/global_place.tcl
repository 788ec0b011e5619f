source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

read_db $build/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(RESIZE_DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# Four chains, each over a quarter of the flops from west to east, walked in
# strips of 10 um.
scan_stitch 4 10.0 $reports/scan_chains.txt

# SPARE CELLS
# Placed once the chains are stitched, so that the spare flops stay out of
# them, and before repair, which must leave them as they are.
place_spares tsa_tile $reports/spares.txt

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

write_db $build/4_1_global.odb
report_stage 4_1_global
