source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/scan_stitch.tcl

read_db $build/4_1_global.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)

# PORT BUFFERS AND REPAIR
# buffer_ports leaves out inputs under case analysis, so test_mode gets its
# buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets test_mode] -buffer_name test_mode_buffer
repair_design

# DETAILED PLACEMENT
# No optimize_mirroring: it visits its candidates in the order of a hash map
# keyed by net address, so with ties in net length it can mirror a different
# cell in two runs of the same input (seen after the clock tree, run
# release-1.0), and every stage after it follows. The top is built without it
# so that one input gives one database.
detailed_placement
check_placement -verbose

# CHECKPOINT
top_scan_trace $reports/4_place_scan.txt
global_connect
write_db $build/4_place.odb
write_verilog $build/4_place.v
estimate_parasitics -placement
report_stage 4_place
