# Late arrival of the rising clock at a pin, in ps, or "" where that clock
# does not arrive
proc clock_arrival {pin {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  if {[get_full_name [lindex [$path pins] end]] ne $clock} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock pins by kind (flops, gates, srams, tiles), each a list of {pin arrival}
proc clock_groups {{clock clk}} {
  set groups {flops {} gates {} srams {} tiles {}}
  sta::worst_slack_cmd max
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      set group srams
      set pin clk
    } elseif {$master eq "tsa_tile"} {
      set group tiles
      set pin clk
    } elseif {[string match ICG* $master]} {
      set group gates
      set pin CLK
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      set group flops
      set pin CLK
    } else {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == $pin"]
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict lappend groups $group [list [get_full_name $pin] $time]
    }
  }
  return $groups
}

# The tile's own insertion delay, from the max_clock_tree_path arc of its clk
# pin in the view's Liberty (ps)
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0} {
    error "$lib: no clock tree path on the tile's clk pin"
  }
  regexp {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [string range $text $arc end] -> rise
  return $rise
}

proc group_summary {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $low $high $mean]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock arrival at a pin of a database instance
proc pin_arrival {inst pin} {
  return [clock_arrival [get_pins "[$inst getName]/$pin"]]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock buffer clkbuf_NAME at x y (dbu) from the net INPUT, driving a new
# net clknet_NAME, which it returns
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The nets of the tree from a net up to the first net without a buffer
# driving it, nearest first, each with the arrival at its buffer's output
proc tree_above {net} {
  set above {}
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend above [list $net [pin_arrival $driver Y]]
    set net [[$driver findITerm A] getNet]
  }
  return $above
}

# A clock pin joins the net above START whose arrival is nearest TARGET.
proc hang {iterm start target} {
  set best ""
  foreach entry [tree_above $start] {
    if {$best eq "" || abs([lindex $entry 1] - $target) < abs([lindex $best 1] - $target)} {
      set best $entry
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [lindex $best 0]
  return $best
}

# Flops below a clock net, through the tree's buffers
proc tree_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
      set flops [concat $flops [tree_flops [[$inst findITerm Y] getNet]]]
    } elseif {[is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}
