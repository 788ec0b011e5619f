source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/eco_nets.tcl

# A failed run must not leave a database that passes for a finished one.
set scratch $build/eco
file delete -force $scratch
file mkdir $scratch
foreach path [glob -nocomplain $build/6_final.* $reports/6_final.txt $reports/6_final_*] {
  file delete $path
}
set start_time [clock seconds]

set start $::env(A1_START)
read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use $::env(RESIZE_DONT_USE)
foreach corner $corners {
  read_spef -corner $corner $start/6_final.spef
}
report_stage 6_final_before

set block [ord::get_db_block]
set initial [snapshot $block]

# REGISTERS
# The A1 synthesis must have the database's registers, clock gates and macros,
# spare flops aside, under the same names but one: the phase register, which A0 synthesis named
# after its alias fill_slot. Anything else means the patch below no longer
# matches the RTL.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
set file [open $::env(A1_SYNTH)]
set text [read $file]
close $file
set synthesized {}
foreach {- name} [regexp -all -inline -line {^\s*(?:DFF|SDF|ICG|fakeram)\S*\s+(\\\S+|\S+)\s*\(} $text] {
  dict set synthesized [plain_name $name] 1
}
set placed {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set placed [plain_name [$inst getName]] 1
  }
}
set only_placed [lsort [dict keys [dict remove $placed {*}[dict keys $synthesized]]]]
set only_synthesized [lsort [dict keys [dict remove $synthesized {*}[dict keys $placed]]]]
puts "registers: [dict size $placed] in the database, [dict size $synthesized] in the A1 synthesis"
if {$only_placed ne {u_sequencer.fill_slot_reg} || $only_synthesized ne {u_sequencer.phase_odd_reg}} {
  error "A1 ECO: register names differ beyond the phase register: database only {$only_placed}, A1 synthesis only {$only_synthesized}"
}

# GRANT NETS
# The flops have QN alone. The phase register's QN net is !fill_slot, and so
# is every load on it but the phase toggle and the scan input that follows
# the register in its chain, which need !phase_odd.
set phase [$block findInst u_sequencer.fill_slot_reg]
set hold [$block findInst array_hold_reg]
set grant_net [[$phase findITerm QN] getNet]
set hold_net [[$hold findITerm QN] getNet]

set toggle NULL
foreach iterm [[[$phase findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set toggle [$iterm getInst]
  }
}
set own_loads {}
foreach iterm [$grant_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $phase} {
    continue
  }
  if {$inst eq $toggle || ($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])} {
    lappend own_loads $iterm
  }
}
set own_names [lmap iterm $own_loads {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
puts "phase register loads that keep its own output: $own_names"
if {$toggle eq "NULL" || [lsearch -exact [lmap iterm $own_loads {$iterm getInst}] $toggle] < 0} {
  error "A1 ECO: the gate on the phase register's D pin does not read [$grant_net getName]"
}

# SPARE GATE
# fill_slot = phase_odd | array_hold becomes an AND of the two QN outputs on
# the old grant net, taken from the spare AND2 nearest the pins that it joins.
# The spare's inputs leave their tie net, so no cell is added, moved or
# resized and only metal and vias change.
set target_x 0
set target_y 0
set count 0
foreach net [list $grant_net $hold_net] {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    incr target_x $x
    incr target_y $y
    incr count
  }
}
set target_x [expr {$target_x / $count}]
set target_y [expr {$target_y / $count}]

set gate NULL
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match AND2x* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$gate eq "NULL" || $distance < $best} {
    set gate $inst
    set best $distance
  }
}
if {$gate eq "NULL"} {
  error "A1 ECO: no free spare AND2 in the database"
}
set gate_name [$gate getName]
set gate_master [[$gate getMaster] getName]
set distance_um [expr {double($best) / [$block getDbUnitsPerMicron]}]
puts "A1 ECO: spare $gate_name ($gate_master) at [$gate getLocation], $distance_um um from the pins' mean"

set before [snapshot $block]
set tie_nets {}
$gate setDoNotTouch 0
foreach pin {A B} {
  set iterm [$gate findITerm $pin]
  set tie_net [$iterm getNet]
  lappend tie_nets [$tie_net getName]
  $tie_net setDoNotTouch 0
  $iterm disconnect
  $tie_net setDoNotTouch 1
}

set phase_net [odb::dbNet_create $block u_sequencer.phase_even]
[$phase findITerm QN] disconnect
[$phase findITerm QN] connect $phase_net
foreach iterm $own_loads {
  $iterm disconnect
  $iterm connect $phase_net
}
[$gate findITerm A] connect $phase_net
[$gate findITerm B] connect $hold_net
[$gate findITerm Y] connect $grant_net
$gate setDoNotTouch 1

# ROUTE
# The changed nets are routed alone, with every other net held as special
# wiring, and checked in a fresh session (route_and_check). A marker that the
# check finds is blocked at its own size: grown by a pitch, a blockage from a
# corner-spacing marker 0.04 um from a pin of the hold net left that pin no
# clean way in.
set after [snapshot $block]
set changed [changed_nets $block $before $after]
puts "A1 ECO: [llength $changed] nets to route: $changed"
set route_start [clock seconds]
lassign [route_and_check $block $changed $scratch {
  signal_layers M2-M6
  clock_layers M4-M6
  layer_adjustments {M2 0.5 M3 0.4 M4-M6 0.2}
} $reports/6_final_eco_check 0] markers routed unrouted checked session
set route_time [expr {[clock seconds] - $route_start}]
if {$markers != 0} {
  error "A1 ECO: $markers router markers after the route, see $scratch/drc.rpt"
}
if {$checked != 0} {
  error "A1 ECO: $checked markers on the routed nets, see $reports/6_final_eco_check_$session.rpt"
}
if {[llength $unrouted] > 0} {
  error "A1 ECO: [llength $unrouted] routed nets have no wires: $unrouted"
}

# CHANGE AGAINST A0
# Every instance of the A0 database against this one, fillers counted apart.
# A metal-only change leaves all of them as they were.
set final [snapshot $block]
set start_cells [lindex $initial 0]
set final_cells [lindex $final 0]
set changes {}
dict for {name entry} $final_cells {
  set kind [expr {[string match FILLER* [lindex $entry 0]] ? "filler" : "cell"}]
  if {![dict exists $start_cells $name]} {
    dict lappend changes $kind,added $name
  } elseif {[lindex $entry 0] ne [lindex [dict get $start_cells $name] 0]} {
    dict lappend changes $kind,resized $name
  } elseif {[lrange $entry 1 2] ne [lrange [dict get $start_cells $name] 1 2]} {
    dict lappend changes $kind,moved $name
  }
}
dict for {name entry} $start_cells {
  set kind [expr {[string match FILLER* [lindex $entry 0]] ? "filler" : "cell"}]
  if {![dict exists $final_cells $name]} {
    dict lappend changes $kind,removed $name
  }
}
proc changed {kind change} {
  upvar changes changes
  if {[dict exists $changes $kind,$change]} {
    return [dict get $changes $kind,$change]
  }
  return {}
}
if {[dict size $changes] > 0} {
  error "A1 ECO: the base layers changed: [dict keys $changes]"
}

# CHECKPOINT
# The DEF is compared with the A0 one before anything is written: every net
# outside the ECO must keep its wires exactly.
write_def $scratch/6_final.def
set compared [exec python3 flow/top/eco_compare.py $start/6_final.def $scratch/6_final.def $scratch/routed.txt]
file rename $scratch/6_final.def $build/6_final.def
write_db $build/6_final.odb
write_verilog $build/6_final.v

set file [open $reports/6_final_eco.txt w]
puts $file "start: $start/6_final.odb"
puts $file "spare gate: $gate_name ($gate_master) at [$gate getLocation], $distance_um um from the pins' mean"
puts $file "inputs taken from the tie nets: [join [lsort -unique $tie_nets] {, }]"
puts $file "moved to the phase register's own output: $own_names"
puts $file ""
puts $file "against A0        cells  fillers"
foreach change {added removed resized moved} {
  puts $file [format "%-16s %6d %8d" $change [llength [changed cell $change]] [llength [changed filler $change]]]
}
set total [expr {[llength [changed cell added]] + [llength [changed cell resized]] + [llength [changed cell moved]]}]
puts $file "cells added, resized or moved: $total (goal 0, limit 400)"
foreach change {added removed resized moved} {
  foreach name [changed cell $change] {
    puts $file "  $change $name"
  }
}
puts $file ""
puts $file "nets rerouted: [llength $routed]"
puts $file "  with changed pins: [llength $changed] ([join $changed {, }])"
set held [lmap name $routed {
  if {$name in $changed} continue
  set name
}]
puts $file "  held nets routed with them for markers: [llength $held] ([join $held {, }])"
puts $file "route sessions: $session, $route_time s"
puts $file "router markers after the route: $markers"
puts $file "markers of the standalone check: $checked"
puts $file $compared
close $file

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_cell_usage -file $reports/6_final_cells.txt

# PATHS THROUGH THE GATE
set pin [get_pins [$gate getName]/Y]
set file [open $reports/6_final_eco.txt a]
puts $file ""
puts $file "worst paths through [$gate getName], flow mode"
foreach scene [sta::scenes] {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene] 0]
    puts $file [format "%s %s slack %.1f ps, %s to %s" $scene [dict get {max setup min hold} $delay] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $file "stage: [expr {[clock seconds] - $start_time}] s"
close $file
sta::redirect_file_begin $reports/6_final_eco_paths.txt
foreach scene [sta::scenes] {
  report_checks -path_delay max -through $pin -scenes $scene -digits 1
  report_checks -path_delay min -through $pin -scenes $scene -digits 1
}
sta::redirect_file_end
