source flow/top/load.tcl
source flow/top/clock_tree.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set file [open $reports/${stage}_clock_$corner.txt w]
puts $file "stage $stage, corner $corner, rising edge, late arrival in ps"

# REGISTERS BY KIND
foreach clock {clk pclk} {
  set groups [clock_groups $clock]
  puts $file "\n$clock\ngroup  count   min     max    mean   spread"
  dict for {group entries} $groups {
    if {![llength $entries]} {
      continue
    }
    lassign [group_summary [lmap entry $entries {lindex $entry 1}]] count low high mean
    puts $file [format "%-6s %5d %7.1f %7.1f %7.1f %7.1f" $group $count $low $high $mean [expr {$high - $low}]]
    if {$group eq "flops"} {
      set flop_mean($clock) $mean
      set flop_skew($clock) [expr {$high - $low}]
    }
  }
  puts $file [format "insertion delay (mean at the flops) %.1f ps, skew at the flops %.1f ps" $flop_mean($clock) $flop_skew($clock)]
}

# MACROS AGAINST THE FLOPS
# A tile's registers are clocked its own insertion delay (the clock tree path
# of this corner's view) after its clock pin.
set groups [clock_groups clk]
set insertion [tile_insertion [lindex [lsearch -inline -all $::env(MACRO_LIBS_$corner) *tsa_tile*] 0]]
puts $file [format "\ntile insertion delay from the %s view %.1f ps" $corner $insertion]
puts $file [format "%-52s %7s %7s %7s" pin arrival "+ tile" "- flops"]
foreach entry [dict get $groups tiles] {
  lassign $entry name time
  set registers [expr {$time + $insertion}]
  puts $file [format "%-52s %7.1f %7.1f %+7.1f" $name $time $registers [expr {$registers - $flop_mean(clk)}]]
}
foreach entry [dict get $groups srams] {
  lassign $entry name time
  puts $file [format "%-52s %7.1f %7s %+7.1f" $name $time "" [expr {$time - $flop_mean(clk)}]]
}
close $file

# Skew between launching and capturing registers, as the timer sees it
sta::redirect_file_append_begin $reports/${stage}_clock_$corner.txt
puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
