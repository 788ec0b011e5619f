# Writes the [power] sources of signoff/tsa_top.toml from the M9 straps of the
# top's power grid. The package bumps are taken as one a rail every second M9
# strap of that rail (43.2 um), VSS half a pitch off VDD in both directions,
# each under a 16 um pad that feeds its strap at four points 4 um apart.
read_db $::env(BUILD)/3_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / 1000.0}]

proc strap_centres {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# BUMPS
set pitch 43.2
set pad 16.0
set lines {}
foreach net {VDD VSS} first_strap {0 1} first_row {15.6 37.2} {
  set straps [strap_centres $block $net]
  set points {}
  for {set row $first_row} {$row + $pad <= $die_height} {set row [expr {$row + $pitch}]} {
    foreach x [lmap {a b} [lrange $straps $first_strap end] {set a}] {
      set group {}
      foreach step {0 4 8 12} {
        lappend group [format {["M9", %.2f, %.2f]} $x [expr {$row + $step}]]
      }
      lappend points "  [join $group {, }],"
    }
  }
  lappend lines "sources.$net = \[" {*}$points "\]"
}

# TOML
set path signoff/tsa_top.toml
set file [open $path]
set text [read $file]
close $file
set begin "# BEGIN bump sources, written by flow/top/bump_sources.tcl\n"
set end "# END bump sources\n"
set start [string first $begin $text]
set stop [string first $end $text]
if {$start < 0 || $stop < $start} {
  error "$path: no bump source markers"
}
set text "[string range $text 0 [expr {$start + [string length $begin] - 1}]][join $lines \n]\n[string range $text $stop end]"
set file [open $path w]
puts -nonewline $file $text
close $file
puts "$path: [llength $lines] lines of bump sources"
