source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/eco_nets.tcl

# A failed run must not leave a database that passes for a finished one.
set scratch $build/eco
file delete -force $scratch
file mkdir $scratch
foreach path [glob -nocomplain $build/7_eco.* $reports/7_eco.txt $reports/7_eco_*] {
  file delete $path
}
set start [clock seconds]

read_db $build/6_final.odb
source $::env(RC_TCL)
set_dont_use $::env(RESIZE_DONT_USE)
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 7_eco_before

# REPAIR
# Only new and resized cells may move: every placed cell is locked around the
# legalisation.
set block [ord::get_db_block]
remove_fillers
set before [snapshot $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
repair_design -slew_margin 10 -cap_margin 10
# A path from the core reset's fan-out to cmd_ready came out of detailed
# route 1.5 ps short at SS (run top-1.3), so setup is repaired here too.
repair_timing -setup -setup_margin 3
# Flat timing counts the port budgets from the register nearest the mean clock
# arrival over every register of the flat netlist, the tiles' flops and SRAMs
# among them, and at FF that mean lay 9.7 ps before the one over the top's own
# registers that this session finds (run tile-pin-uncertainty: 282.6 against
# 292.3 ps), so an input path with +7.1 ps of hold here had -2.6 ps there. Hold
# is repaired with the clk inputs' minimum delays 10 ps earlier, and the SDC's
# are set back after the repair. The delays take the SDC's own reference
# (its variable core), and the same key (clock, edge, reference pin) replaces
# a delay, so none is added or removed.
set port_hold_margin 10
if {![info exists ::core] || [lsearch -exact $::core -reference_pin] < 0} {
  error "ECO: the SDC left no reference pin for the clk port budgets in core"
}
set port_reference $::core
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast m_axis_tready cmd_valid cmd_data* cmd_rsp_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
}
lappend clk_inputs [get_ports scan_en]
set_input_delay {*}$port_reference -min -add_delay -$port_hold_margin $clk_inputs
repair_timing -hold -hold_margin 4
set_input_delay {*}$port_reference -min -add_delay 0 $clk_inputs
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set after [snapshot $block]
set changed [changed_nets $block $before $after]
set added [lsort [dict keys [dict remove [lindex $after 0] {*}[dict keys [lindex $before 0]]]]]
set moved {}
dict for {name entry} [lindex $before 0] {
  if {[dict exists [lindex $after 0] $name] && [dict get [lindex $after 0] $name] ne $entry} {
    lappend moved $name
  }
}
puts "ECO: [llength $added] cells added, [llength $moved] resized or moved, [llength $changed] nets to route"

# ROUTE
# The changed nets are routed alone, with every other net held as special
# wiring, and checked in a fresh session (route_and_check). A marker there
# becomes a blockage of its own size, since one a pitch larger took the pin
# access of a new buffer (run top-eco). Global route keeps the ECO's nets
# off M2 and M3 where it can, where the held wires are densest: with 0.25 on
# every layer, the first route left eleven markers on them, with 0.9 seven.
# A repair that changed nothing leaves no net to route, and the router stops
# on an empty guide file, so the route is skipped. A marker over a cell of a
# routed net releases its held net instead of blocking the pin, and five
# routes are allowed, since the released nets can meet new held wires (run
# egress-select: 15, 3 and 1 markers in three routes).
set route_start [clock seconds]
if {[llength $changed]} {
  lassign [route_and_check $block $changed $scratch {
    signal_layers M2-M7
    clock_layers M4-M7
    layer_adjustments {M2 0.9 M3 0.9 M4-M7 0.25}
  } $reports/7_eco_check 0 1 5] markers routed unrouted checked sessions
  file copy -force $scratch/drc.rpt $reports/7_eco_drc.rpt
} else {
  lassign {0 {} {} 0 0} markers routed unrouted checked sessions
  close [open $scratch/routed.txt w]
}
set route_time [expr {[clock seconds] - $route_start}]

# RECORD
# Written now for a run that stops here, and appended again to the stage's
# timing report (also 7_eco.txt) at the end.
set released [lmap name $routed {
  if {$name in $changed} continue
  set name
}]
set record [list "cells added: [llength $added]"]
foreach name $added {
  lappend record "  $name [[[$block findInst $name] getMaster] getName]"
}
lappend record "cells resized or moved: [llength $moved]"
foreach name $moved {
  lappend record "  $name [[[$block findInst $name] getMaster] getName]"
}
lappend record "nets rerouted: [llength $routed]" "  with changed pins: [llength $changed]"
foreach name $changed {
  lappend record "    $name"
}
lappend record "  held nets that a router marker named, routed with them: [llength $released]"
foreach name $released {
  lappend record "    $name"
}
lappend record "routes: $sessions, $route_time s" "router markers after the last route: $markers" \
  "nets left unrouted: [llength $unrouted] [lsort $unrouted]" \
  "markers of the check in a fresh session: $checked (7_eco_check_$sessions.rpt)"
set file [open $reports/7_eco.txt w]
puts $file [join $record \n]
close $file
if {$markers eq "" || $markers != 0} {
  error "ECO: the route left router markers ($markers), see $reports/7_eco_drc.rpt"
}
if {$checked eq "" || $checked != 0} {
  error "ECO: the check found $checked markers on the routed nets, see $reports/7_eco_check_$sessions.rpt"
}
if {[llength $unrouted] > 0} {
  error "ECO: [llength $unrouted] nets of the ECO have no wires: [lsort $unrouted]"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKPOINT
# Every output is written into the scratch folder and moved into place only
# once all steps have passed, the database last. The DEF is compared with the
# routed one first: every net outside the ECO must keep its wires exactly.
# The database is written ahead of extraction, which drops the router's
# patches.
write_def $scratch/7_eco.def
if {[catch {exec python3 flow/top/eco_compare.py $build/6_final.def $scratch/7_eco.def $scratch/routed.txt} comparison]} {
  error "ECO: wires outside the ECO changed\n$comparison"
}
lappend record {*}[split $comparison \n]
write_db $scratch/7_eco.odb
write_verilog $scratch/7_eco.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $scratch/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $scratch/7_eco.spef
}
report_stage 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
lappend record "stage: [expr {[clock seconds] - $start}] s"
set file [open $reports/7_eco.txt a]
puts $file \n[join $record \n]
close $file
foreach suffix {def v spef odb} {
  file rename $scratch/7_eco.$suffix $build/7_eco.$suffix
}
