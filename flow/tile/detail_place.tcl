source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

read_db $build/4_1_global.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(RESIZE_DONT_USE)

# LEGALIZATION
# No optimize_mirroring: it visits its candidates in the order of a hash map
# keyed by net address, so two runs of one input can mirror different cells
# (run release-1.0), and every later stage follows.
detailed_placement
check_placement -verbose

# REPORTS
scan_trace 4 $reports/4_place_scan_chains.txt
estimate_parasitics -placement
report_stage 4_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt

write_db $build/4_place.odb
write_verilog $build/4_place.v
