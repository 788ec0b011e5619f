source flow/top/load.tcl
source flow/common/report.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $::env(RESIZE_DONT_USE)
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 7_eco_before

# SNAPSHOT
# Every instance's master and place, and every net's pins, so that only the
# nets whose pins changed lose their wires.
set block [ord::get_db_block]
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# REPAIR
# Only new and resized cells may move: every placed cell is locked around the
# legalisation.
remove_fillers
lassign [snapshot $block] cells_before nets_before
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 4
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
lassign [snapshot $block] cells_after nets_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
# The router can stop on a pin that has lost its access point, on a net that
# the repair did not touch (DRT-1231). That net loses its wires too, and the
# route starts again, up to three times. The pin is read from the router's
# own message, since the error carries only its code.
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name for the pin without access point"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched [$net getName] 1
  puts "ECO: $pin_name had no access point; [$net getName] is routed again"
}
set file [open $reports/7_eco.txt w]
puts $file "router violations after the ECO: [drt::detailed_route_num_drvs]"
puts $file "nets rerouted: [join [lsort [dict keys $touched]] { }]"
close $file

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_eco.spef
}
report_stage 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
