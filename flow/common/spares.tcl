# CLUSTER CONTENT
# A plain cluster holds one set, a cluster beside named logic two. ASAP7 has
# no mux cell, so AO22 with a spare inverter on one select serves as the mux.
set spare_set {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  and2  AND2x4_ASAP7_75t_L  1
  or2   OR2x4_ASAP7_75t_L   1
  ao22  AO22x2_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Grid pitch and the least row area that earns a window its cluster (um, um2)
set spare_grid {tsa_tile {20.0 100.0} tsa_top {40.0 400.0}}

# FREE POINTS
# Standard-cell rows by row index, as x extents, for the free-point test.
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  set bottom ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $bottom) / $height}] [list [$box xMin] [$box xMax]]
  }
  return [list $bottom $height $rows]
}

# A point is free when it lies on a row and outside every macro, tile and hard
# placement blockage.
proc spare_free {rows x y} {
  lassign $rows bottom height extents
  set index [expr {($y - $bottom) / $height}]
  if {$y < $bottom || ![dict exists $extents $index]} {
    return 0
  }
  set on_row 0
  foreach extent [dict get $extents $index] {
    if {$x >= [lindex $extent 0] && $x < [lindex $extent 1]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::spare_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The free point of the box X0 Y0 X1 Y1 nearest its centre, sampled every um,
# with the free area that the samples count, or "" when nothing is free.
proc spare_nearest {rows x0 y0 x1 y1} {
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best ""
  set best_distance -1
  set free 0
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      if {![spare_free $rows $x $y]} {
        continue
      }
      incr free
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return [list $best $free]
}

# NAMED LOGIC
# The free point nearest X Y within 20 um, as a site {label sets x y}
proc spare_site {label sets x y rows} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [spare_nearest $rows [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] site
  if {$site eq ""} {
    error "spares: no free row within 20 um of $label"
  }
  return [list $label $sets {*}$site]
}

# The site at the mean location of INSTS
proc spare_logic_site {label insts rows} {
  if {![llength $insts]} {
    error "spares: no placed cell for $label"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [spare_site $label 2 [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $rows]
}

proc spare_register {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "spares: none of the registers $names"
}

# A register and the cells that read its QN
proc spare_register_fanout {inst} {
  set insts [list $inst]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

# The first logic cell ahead of NET, through buffers
proc spare_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The sites beside named logic, each {label sets x y}
proc spare_focus {level rows} {
  set block [ord::get_db_block]
  set sites {}
  if {$level eq "tsa_tile"} {
    # Fill grant: the phase register (named after its alias in A0) and the
    # cells on the grant net
    set phase [spare_register {u_sequencer.fill_slot_reg u_sequencer.phase_odd_reg}]
    lappend sites [spare_logic_site "fill grant" [spare_register_fanout $phase] $rows]

    set hold [spare_register array_hold_reg]
    lappend sites [spare_logic_site "array hold" [spare_register_fanout $hold] $rows]

    # Bank address select: the cells that drive the SRAM address pins
    set select {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match addr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          set source [spare_source [$iterm getNet]]
          if {$source ne ""} {
            lappend select $source
          }
        }
      }
    }
    lappend sites [spare_logic_site "bank address select" [lsort -unique $select] $rows]
    return $sites
  }

  # Spine: the band between the south and north tile rows, with a site on its
  # centre line halfway between the grid's window centres
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south ""
  set north ""
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match fakeram* [$master getName]]} {
      lappend buffers $inst
    } elseif {[$box yMax] <= $middle} {
      set south [expr {$south eq "" ? [$box yMax] : max($south, [$box yMax])}]
    } else {
      set north [expr {$north eq "" ? [$box yMin] : min($north, [$box yMin])}]
    }
  }
  if {$south eq "" || $north eq ""} {
    error "spares: no tile row on one side of the spine"
  }
  lassign [dict get $::spare_grid $level] pitch
  set step [expr {int($pitch * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
    lassign [spare_nearest $rows [expr {$x - $step / 4}] $south [expr {$x + $step / 4}] $north] site
    if {$site ne ""} {
      lappend sites [list spine 1 {*}$site]
    }
  }

  # Result buffers: beside the middle of each buffer's pin edge
  if {[llength $buffers] != 4} {
    error "spares: [llength $buffers] result buffers, 4 expected"
  }
  foreach buffer $buffers {
    set box [$buffer getBBox]
    set pins_x 0
    set count 0
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        incr pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
      }
    }
    set pins_x [expr {$pins_x / $count}]
    set edge [expr {$pins_x - [$box xMin] < [$box xMax] - $pins_x ? [$box xMin] : [$box xMax]}]
    set near [expr {$edge == [$box xMin] ? -1 : 1}]
    set x [expr {$edge + $near * 3 * [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sites [spare_site "result buffer [$buffer getName]" 2 $x $y $rows]
  }
  return $sites
}

# CLUSTERS
# The tie cell keeps the site's label (spare_site) for the floorplan check.
# Cells of one cluster go in rows of about 3 um, the tie cell first, on the
# site's row and then on the rows above and below it in turn. Detailed
# placement legalises them with the rest.
proc spare_cluster {index label x y sets} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width_limit [expr {3 * [$block getDbUnitsPerMicron]}]
  set name [format c%02d $index]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_tie_$name]
  odb::dbStringProperty_create $tie spare_site $label
  set tie_net [odb::dbNet_create $block spare_low_$name]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master count} $::spare_set {
    for {set copy 0} {$copy < $count * $sets} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect $tie_net
        }
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $::spare_clock
      }
      lappend cells $inst
    }
  }

  set column $x
  set line 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$column > $x && $column + $width > $x + $width_limit} {
      set column $x
      incr line
    }
    set row [expr {$y + ($line % 2 ? -1 : 1) * (($line + 1) / 2) * $height}]
    $inst setLocation $column $row
    $inst setPlacementStatus PLACED
    incr column $width
  }
  return $cells
}

# Places every spare of LEVEL and writes the clusters to REPORT.
proc place_spares {level report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::spare_obstacles [spare_obstacles]
  set rows [spare_rows]
  lassign $rows bottom height

  # The ungated core clock, from the SDC
  set port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
  set ::spare_clock [[$block findBTerm $port] getNet]

  # GRID
  lassign [dict get $::spare_grid $level] pitch least
  set step [expr {int($pitch * $dbu)}]
  set core [$block getCoreArea]
  set sites {}
  for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $step} {
    for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $step} {
      set x1 [expr {min($x0 + $step, [$core xMax])}]
      set y1 [expr {min($y0 + $step, [$core yMax])}]
      lassign [spare_nearest $rows $x0 $y0 $x1 $y1] site free
      if {$site ne "" && $free >= $least} {
        lappend sites [list grid 1 {*}$site]
      }
    }
  }

  # FOCUS
  lappend sites {*}[spare_focus $level $rows]

  # INSERTION
  set file [open $report w]
  puts $file "cluster sets x_um y_um cells site"
  set index 0
  set spares {}
  foreach site $sites {
    lassign $site label sets x y
    set y [expr {$bottom + ($y - $bottom) / $height * $height}]
    set cells [spare_cluster $index $label $x $y $sets]
    puts $file [format "c%02d %d %.2f %.2f %d %s" $index $sets [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength $cells] $label]
    lappend spares {*}$cells
    incr index
  }
  close $file

  # DONT TOUCH
  # Supplies first, since global_connect skips a dont_touch instance. Gates,
  # tie cells and tie nets are then held against repair. Flops stay free,
  # because the tree builder must move their clock pins onto its leaves and
  # stops on a dont_touch sink (ODB-0370).
  global_connect
  foreach inst $spares {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }
  puts "spares: $index clusters, [llength $spares] cells with their tie cells"
}
