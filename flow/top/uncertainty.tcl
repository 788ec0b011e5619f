# TILE PIN UNCERTAINTY
# A set_clock_uncertainty on a pin takes the place of the clock's for both
# checks at that pin. So that a pin's own value for one check cannot drop the
# other, the worst setup check and the worst hold check at each tile's inputs
# must carry the specification's uncertainty (Targets): 30 ps for setup and at
# least 8 ps for hold. The top's netlist (TOP_NETLIST) is read against the
# tile's views with the SDC in SIGNOFF_MODE. A tile with no setup or no hold
# check reported at its inputs fails, and a path without an uncertainty line
# counts as carrying none.
source flow/common/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design tsa_top
read_sdc $::env(SDC_FILE)

set mode $::env(SIGNOFF_MODE)
set failures {}
set found {}

# The uncertainty in ps of the worst check of the given kind at pins, 0 where
# the path has no uncertainty line, or "" where no checked path was reported
proc uncertainty {delay pins} {
  utl::teeStringBegin
  report_checks -path_delay $delay -to $pins -group_path_count 1 -format full
  set text [utl::teeStringEnd]
  set value ""
  set slack 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+-?[0-9]+\.[0-9]+\s+clock uncertainty\s*$} $line -> number]} {
      set value [expr {abs($number)}]
    }
    if {[regexp {^\s*-?[0-9]+\.[0-9]+\s+slack \((MET|VIOLATED)\)\s*$} $line]} {
      incr slack
    }
  }
  if {$slack != 1} {
    return ""
  }
  return [expr {$value eq "" ? 0.0 : $value}]
}

foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set inputs {}
  foreach pin [get_pins -quiet -filter "direction == input" $tile/*] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} {
    lappend failures "$tile: no input pins found"
    continue
  }
  foreach {delay check} {max setup min hold} {
    set value [uncertainty $delay $inputs]
    if {$value eq ""} {
      lappend failures "$tile: no $check check reported at its inputs"
    } elseif {$check eq "setup" && abs($value - 30.0) > 0.005} {
      lappend failures "$tile: worst setup check carries [format %.2f $value] ps of uncertainty, not 30 ps"
    } elseif {$check eq "hold" && $value < 8.0 - 0.005} {
      lappend failures "$tile: worst hold check carries [format %.2f $value] ps of uncertainty, less than 8 ps"
    } else {
      lappend found "$tile $check [format %.2f $value] ps"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "UNCERTAINTY FAIL ($mode) $failure"
  }
  error "[llength $failures] tile pin uncertainty check(s) failed in mode $mode"
}
puts "UNCERTAINTY PASS ($mode): [join $found {, }]"
