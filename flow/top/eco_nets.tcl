# SNAPSHOT
# Every instance's master and place, and every net's pins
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

# Nets whose pins changed, or that reach a cell that is new, resized or moved
proc changed_nets {block before after} {
  lassign $before cells_before nets_before
  lassign $after cells_after nets_after
  set changed {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  return [lsort [dict keys $changed]]
}

# ROUTE
# The changed nets lose their wires and are routed alone, in a session of its
# own (flow/top/eco_route.tcl) that reads this design from DEF and holds every
# other net as special wiring. Each routed wire is then laid into this
# database step by step.
#
# A held wire can leave a new cell's pin without a way in, and the router
# cannot move it (an M2 short at a hold buffer's output stayed through every
# pass). A held net that a marker names is then routed too, in a fresh
# session, up to three in all. Returns the router's markers, the nets routed
# and those that came back without wires.
proc route_changed_nets {block names scratch layers} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $scratch/patched.def
  set ::env(ECO_DEF) $scratch/patched.def
  set ::env(ECO_NETS) $scratch/nets.txt
  set ::env(ECO_ROUTES) $scratch/routes.txt
  set ::env(ECO_DRC) $scratch/drc.rpt
  dict for {key value} $layers {
    set ::env(ECO_[string toupper $key]) $value
  }

  set routing $names
  for {set session 1} {1} {incr session} {
    set file [open $scratch/nets.txt w]
    puts $file [join $routing \n]
    close $file
    exec openroad -exit -no_init -no_splash flow/top/eco_route.tcl >@ stdout 2>@ stderr
    set file [open $scratch/routes.txt]
    set markers [lindex [gets $file] 1]
    close $file
    if {$markers == 0 || $session == 3} {
      break
    }
    set blocking [held_nets_in $block $scratch/drc.rpt $routing]
    if {[llength $blocking] == 0} {
      break
    }
    puts "ECO: $markers markers against held nets, routed again with them: $blocking"
    lappend routing {*}$blocking
  }
  set unrouted {}
  if {$markers == 0} {
    set unrouted [lay_wires $block $scratch/routes.txt $routing]
  }
  set routing [lsort $routing]
  set file [open $scratch/routed.txt w]
  puts $file [join $routing \n]
  close $file
  return [list $markers $routing $unrouted]
}

# ROUTE AND CHECK
# The changed nets are routed by route_changed_nets and then checked in a
# session of their own (flow/top/eco_check.tcl), where the held nets are
# ordinary wires again. The router does not check corner spacing against
# held wires, which it sees as special wiring, and a check in the routing
# session itself can repeat a marker that is gone, so only the fresh session
# counts. Each marker that the check finds becomes a routing blockage on its
# layer, GROW pitches larger all round, for every later route: the router
# keeps its spacing to a blockage, so the routed wire's corner moves away
# from the held one. Blockages are taken out before each check, and ROUTES
# routes are made at most. Routing the named held nets as well was tried on
# the top and found new corner-spacing markers at each route (run top-eco).
# A blockage on a marker over a cell of a routed net can take that pin's
# only access, so with RELEASE set such a marker's held net is routed too
# instead. Each check's report is copied to PREFIX_N.rpt. Returns the
# router's markers, the nets routed, those without wires, the check's markers
# and the number of routes.
proc route_and_check {block names scratch layers prefix {grow 1} {release 0} {routes 3}} {
  set tech [[ord::get_db] getTech]
  set boxes {}
  set checked ""
  for {set session 1} {1} {incr session} {
    set blockages {}
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      lappend blockages [odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high]
    }
    lassign [route_changed_nets $block $names $scratch $layers] markers routed unrouted
    # Held nets that the router asked for have new wires and stay routed
    set names $routed
    foreach obstruction $blockages {
      odb::dbObstruction_destroy $obstruction
    }
    if {$markers != 0} {
      break
    }
    write_db $scratch/routed.odb
    set ::env(ECO_CHECK_DB) $scratch/routed.odb
    set ::env(ECO_CHECK_NETS) $scratch/routed.txt
    set ::env(ECO_CHECK_REPORT) $scratch/final_check.rpt
    exec openroad -exit -no_init -no_splash flow/top/eco_check.tcl >@ stdout 2>@ stderr
    file delete $scratch/routed.odb
    file copy -force $scratch/final_check.rpt ${prefix}_$session.rpt
    set file [open $scratch/final_check.rpt]
    set found [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $file]]
    close $file
    set checked [expr {[llength $found] / 7}]
    puts "ECO: route $session, $checked markers on the routed nets"
    if {$checked == 0 || $session == $routes} {
      break
    }
    foreach {- sources x_low y_low x_high y_high layer_name} $found {
      set box [lmap value [list $x_low $y_low $x_high $y_high] {ord::microns_to_dbu $value}]
      set held [lmap source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name in $routed} continue
        set name
      }]
      if {$release && [llength $held] && [pin_under $block $routed $sources $box]} {
        puts "ECO: marker at a pin of a routed net on $layer_name, routed with its held net: $held"
        lappend names {*}$held
        continue
      }
      set layer [$tech findLayer $layer_name]
      set margin [expr {$grow * [$layer getPitch]}]
      lassign $box x_low y_low x_high y_high
      lappend boxes [list $layer [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
        [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
    }
  }
  return [list $markers $routed $unrouted $checked $session]
}

# Whether a marker box touches a cell of a routed net that the marker names
proc pin_under {block routed sources box} {
  lassign $box x_low y_low x_high y_high
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set name [string range $source 4 end]
    if {$name ni $routed} continue
    foreach iterm [[$block findNet $name] getITerms] {
      set cell [[$iterm getInst] getBBox]
      if {[$cell xMin] <= $x_high && [$cell xMax] >= $x_low && [$cell yMin] <= $y_high && [$cell yMax] >= $y_low} {
        return 1
      }
    }
  }
  return 0
}

# Nets that a marker report names, other than the routed ones and supplies
proc held_nets_in {block report routing} {
  set held {}
  set file [open $report]
  foreach source [regexp -all -inline {net:\S+} [read $file]] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$name ni $routing && $name ni $held && $net ne "NULL" && ![$net isSpecial]} {
      lappend held $name
    }
  }
  close $file
  return $held
}

# Lays every exported wire and returns the nets that came back without one
proc lay_wires {block routes routing} {
  set unrouted {}
  set exported {}
  set file [open $routes]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "net"} {
      lassign $line - name steps
      lappend exported $name
      set net [$block findNet $name]
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      if {[llength $steps] > 0} {
        lay_wire $block $net $steps
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
    }
  }
  close $file
  foreach name $routing {
    if {$name ni $exported} {
      lappend unrouted $name
    }
  }
  return $unrouted
}

# CHECK
# The router's own check, run on its own (check_drc), finds corner spacing
# and end-of-line markers that the router does not report while it routes,
# several hundred on the routed top. The routed nets' outlines,
# grown by a micron and merged where they meet, are checked one box at a
# time. Markers that name a routed net go into the report, and their count
# is returned for the record.
proc check_routed_nets {block routing report} {
  set margin [ord::microns_to_dbu 1]
  set boxes {}
  foreach name $routing {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
          set x_low [expr {min($x_low, $x)}]
          set y_low [expr {min($y_low, $y)}]
          set x_high [expr {max($x_high, $x)}]
          set y_high [expr {max($y_high, $y)}]
        }
      }
    }
    lappend boxes [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
      [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      set index 0
      foreach other $result {
        lassign $other other_x_low other_y_low other_x_high other_y_high
        if {$x_low <= $other_x_high && $x_high >= $other_x_low && $y_low <= $other_y_high && $y_high >= $other_y_low} {
          lset result $index [list [expr {min($x_low, $other_x_low)}] [expr {min($y_low, $other_y_low)}] \
            [expr {max($x_high, $other_x_high)}] [expr {max($y_high, $other_y_high)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }

  set count 0
  set file [open $report w]
  set part [file rootname $report]_box.rpt
  foreach box $boxes {
    drt::check_drc -box $box -output_file $part
    set markers [open $part]
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $markers]] {
      foreach source [regexp -all -inline {net:\S+} $marker] {
        if {[string range $source 4 end] in $routing} {
          puts $file $marker
          incr count
          break
        }
      }
    }
    close $markers
  }
  close $file
  puts "ECO: [llength $boxes] boxes around the routed nets checked, $count markers on them"
  return $count
}

proc lay_wire {block net steps} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step - layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        if {$rule_name eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
        }
      }
      point {
        lassign $step - x y extension
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $step 1]]
      }
      via {
        set via [$block findVia [lindex $step 1]]
        if {$via eq "NULL"} {
          error "ECO: [$net getName] uses via [lindex $step 1], which this design lacks"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      default {
        error "ECO: [$net getName] has an unknown wire step [lindex $step 0]"
      }
    }
  }
  $encoder end
}
