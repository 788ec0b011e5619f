source flow/common/load.tcl
source flow/common/report.tcl

read_db $build/5_cts.odb
source $::env(RC_TCL)
set_dont_use $::env(RESIZE_DONT_USE)

# LAYERS
# Signals reach M7, the clock starts at M4, and M8 and M9 stay for power. The
# keep-out carries obstructions on M1 to M7 from the floorplan, so no signal
# wire enters it.
set_routing_layers -signal M2-M7 -clock M4-M7
# Most of the first detailed-route pass's markers (12,834 in run top-closure)
# were on M2 and M3 in the spine, while M5 and M6 were under a tenth used, so
# the lower layers keep more in reserve, as in the tile.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

# GLOBAL ROUTE
utl::teeFileBegin $reports/6_1_grt_congestion.txt
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_grt_congestion.rpt -verbose
utl::teeFileEnd

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing as it is read. Read before any
# parasitics, it took a register 8.8 ps after the mean at FF, so the flow
# read more hold at the inputs than sign-off did (run top-1.3). Sign-off
# reads its SDC after the parasitics, and so does every stage from here.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 6_1_grt_unrepaired

# TIMING REPAIR
# The tiles' command inputs are broadcast over the die. With the routed
# lengths the driver of seq_k_strips[6] reached 328 ps of slew against the
# 320 ps limit after a plain repair (run top-cts), and a BUFx3 on a long
# output net 378 ps after detailed routing with a 15% margin (run top-route).
# Electrical repair keeps a quarter in hand and buffers any wire over 200 um,
# and runs again after the hold buffers. The flow's mode leaves scan_en free,
# so hold repair covers the shift paths too.
# Hold at FF lost 5.9 ps from here to the extracted route on one internal
# scan path, which global route had left at +4 ps against a 6 ps margin, so
# that the routed top missed by 1.9 ps (run top-closure). The margin is now
# 15 ps, and a second hold round after the last electrical repair takes the
# endpoints that a round leaves behind.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15 -max_wire_length 200
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
repair_design -slew_margin 25 -cap_margin 15 -max_wire_length 200
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_1_grt_incremental.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage 6_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_electrical.txt

global_connect
write_guides $build/6_1_grt.guide
write_db $build/6_1_grt.odb
