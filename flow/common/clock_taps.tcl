# centre of a box in um
proc center { box } {
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if { ![info exists ::balance_scene] } {
  set ::balance_scene slow
}

proc slow_arrival { name clock } {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found $clock $::balance_scene] } {
    utl::error FLW 970 "no $clock arrival at $name"
  }
  return [expr {[dict get $found $clock $::balance_scene] * 1e12}]
}

proc register_mean { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $::balance_scene] } {
    utl::error FLW 971 "no register arrivals of $clock"
  }
  return [expr {[dict get $means $::balance_scene] * 1e12}]
}

proc driver_pin { net } {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# nets of the core tree below its root, with the arrival at each driver; a
# root driven by a port is not among them
proc tree_arrivals { root } {
  set nets [list $root]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [$net getFirstOutput] != "NULL" } {
      lappend found [list $net [slow_arrival [driver_pin $net] core_clk]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
           && ![string match partition_clock* [$inst getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# the tree net nearest the target arrival whose driver stands within reach,
# from the given arrivals or else from the tree below root
proc nearest_arrival { root target iterm reach { arrivals {} } } {
  if { $arrivals == {} } {
    set arrivals [tree_arrivals $root]
  }
  lassign [center [$iterm getBBox]] x y
  set best {}
  foreach item $arrivals {
    lassign $item net time
    lassign [center [[[$net getFirstOutput] getInst] getBBox]] driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) > $reach } {
      continue
    }
    if { $best == {} || abs($time - $target) < abs([lindex $best 1] - $target) } {
      set best $item
    }
  }
  return $best
}

proc tree_tap { iterm net } {
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

# A placed clock buffer and the net it drives. The net's name differs from
# the buffer's, since a SPEF node of a net that shares an instance's name
# reads as that instance's pin, and the net is then left unannotated.
proc place_buffer { name cell x y } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock input port over the limit at its first load gets a BUFx8 beside
# its pin, which takes the net's loads. The constraints drive every input
# from a BUFx2 (RVT): the top's scan clock trunk starts 58 um from its pin
# and read 97.8 ps there at SS on the layout of commit fe7ca0e, and the
# partition's root buffer, placed at the centre of its registers, read
# 167.4 ps at SS on the layout of commit 0d55a47.
proc port_clock_buffers { limit } {
  set block [ord::get_db_block]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" } {
      continue
    }
    if { [$net getSigType] != "CLOCK" && [$bterm getName] ni $sources } {
      continue
    }
    set slew [load_slew $net]
    if { $slew <= $limit } {
      continue
    }
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] x y
    set buffer [place_buffer [$bterm getName]_port_buffer BUFx8_ASAP7_75t_L $x $y]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    utl::info FLW 926 [format "%s: %.1f ps at its loads, a BUFx8 beside its pin" [$bterm getName] $slew]
    incr added
  }
  return $added
}

# The clock path's transition limit, held at every pin of the trees at the
# slow corner. A driver over it is sized up one step at a time; a net whose
# driver is at its largest size, or whose loads lie over 100 um away, has
# its loads split in two halves by position, each behind a buffer at its
# centre.
set ::clock_buffer_sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set ::clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc clock_tree_nets_all {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if { $bterm != "NULL" } {
        lappend pending [$bterm getNet]
      } else {
        lappend pending [[$block findITerm $name] getNet]
      }
    }
  }
  set found {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match ICG* $master] || [string match BUF* $master] || [string match {*clock_mux/u_cell} [$inst getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# worst slew at the net's driver and loads, in ps; a driver's own pin can
# read over its loads (an sram's gate at SS: 87.6 ps at GCLK, 66.7 ps at
# the sram's clock pin)
proc load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc next_size { master } {
  if { ![regexp {^((?:BUF|ICG)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavour] } {
    return ""
  }
  set ladder [expr {[string match ICG* $size] ? $::clock_gate_sizes : $::clock_buffer_sizes}]
  set index [lsearch -exact $ladder $size]
  if { $index < 0 || $index == [llength $ladder] - 1 } {
    return ""
  }
  # gates go to LVT when sized up
  return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_[expr {$flavour == "R" ? "L" : $flavour}]
}

# loads are placed by their pins, since an sram's clock pin lies at its
# edge, tens of um from its centre
proc split_clock_net { net } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] == 0 } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  if { [llength $loads] > 1 } {
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  } else {
    set groups [list $loads]
  }
  lassign [center [[[$net getFirstOutput] getInst] getBBox]] driver_x driver_y
  set added 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1] / [llength $group]}]
      set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    if { [llength $group] == 1 } {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    # an earlier session's split buffers keep their names
    incr ::clock_splits
    while { [$block findInst clock_split_$::clock_splits] != "NULL" } {
      incr ::clock_splits
    }
    set buffer [place_buffer clock_split_$::clock_splits BUFx12_ASAP7_75t_L $x $y]
    set output [[$buffer findITerm Y] getNet]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    incr added
  }
  return $added
}

proc far_load { net } {
  lassign [center [[[$net getFirstOutput] getInst] getBBox]] x y
  set far 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [$iterm getBBox]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $far
}

# With wire_share above 0, a net whose driver's own output slew stays under
# that share of the limit is split however far its loads stand: its slew
# comes from the wire, which a larger driver does not shorten. On the
# release 1.1 layout the spine trunk's net from core_clock_spine_wire_1
# (BUFx24, 17.6 ps at its output) to core_clock_spine_wire_2 routed 101 um
# and read 96.1 ps at SS on the extracted wires, 97 um apart by placement.
proc repair_clock_slew { limit { rounds 6 } { wire_share 0.0 } } {
  if { ![info exists ::clock_splits] } {
    set ::clock_splits 0
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set sized 0
    set split 0
    set over 0
    set worst 0.0
    # A pin's slew alone is not brought up to date after the last round's
    # edits: an sram's gate sized from ICGx4 to ICGx5 read its old 87.6 ps
    # in two more rounds, each of which split its net again. A full timing
    # update first.
    sta::worst_slack_cmd max
    foreach net [clock_tree_nets_all] {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set slew [load_slew $net]
      set worst [expr {max($worst, $slew)}]
      if { $slew <= $limit } {
        continue
      }
      incr over
      set inst [$driver getInst]
      set larger [next_size [[$inst getMaster] getName]]
      set output [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
      set wire_bound [expr {$wire_share > 0.0 && $output != ""
                            && [get_property $output slew_max] < $wire_share * $limit}]
      set master [[$inst getMaster] getName]
      if { $larger != "" && [far_load $net] <= 100.0 && !$wire_bound } {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        # a wider gate may now overlap its neighbour, and a firm one would stay there
        if { [$inst getPlacementStatus] == "FIRM" } {
          $inst setPlacementStatus PLACED
        }
        incr sized
        utl::info FLW 927 [format "%s: %.1f ps, %s sized from %s to %s" [$net getName] $slew [$inst getName] $master $larger]
      } elseif { [string match BUF* $master] || [string match ICG* $master] } {
        incr split [split_clock_net $net]
        utl::info FLW 927 [format "%s: %.1f ps, split behind %s (%s)" [$net getName] $slew [$inst getName] $master]
      }
    }
    utl::info FLW 977 [format "clock slew round %d: worst %.1f ps, %d nets over %.0f ps, %d drivers sized up, %d buffers added" \
      $round $worst $over $limit $sized $split]
    if { $over == 0 || $sized + $split == 0 || $round == $rounds } {
      break
    }
    estimate_parasitics -placement
  }
}

# the clock gate nearest above a register's clock pin, through buffers
proc register_gate { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getInst]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_root { clock } {
  set block [ord::get_db_block]
  set name [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    return [$bterm getNet]
  }
  return [[$block findITerm $name] getNet]
}

# Sign-off holds every register on a port path within 62 ps of the mean
# arrival, and in a partition the scan enable makes that every register.
# Sizing gates up for slew made their branches up to 79 ps early. Each gate
# whose registers lie more than limit from the mean moves to the tree net
# whose arrival centres them on it. Arrivals are read once a round.
proc center_gated_banks { clock limit reach } {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means $::balance_scene] * 1e12}]
  set groups {}
  set all {}
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners $::balance_scene] * 1e12}]
    set gate [register_gate [get_pins $pin]]
    if { $gate != "" } {
      dict lappend groups [$gate getName] $time
    }
    lappend all $time
  }
  utl::info FLW 915 [format "%s registers %.1f to %.1f ps from their mean of %.1f ps" $clock \
    [expr {[tcl::mathfunc::min {*}$all] - $mean}] [expr {[tcl::mathfunc::max {*}$all] - $mean}] $mean]

  set block [ord::get_db_block]
  set arrivals [tree_arrivals [clock_root $clock]]
  set moves {}
  dict for {gate times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if { $low >= $mean - $limit && $high <= $mean + $limit } {
      continue
    }
    set iterm [[$block findInst $gate] findITerm CLK]
    set net [$iterm getNet]
    set target [expr {[slow_arrival [driver_pin $net] $clock] + $mean - ($low + $high) / 2.0}]
    set best [nearest_arrival {} $target $iterm $reach $arrivals]
    if { $best == {} || [lindex $best 0] == $net } {
      continue
    }
    lappend moves [list $iterm [lindex $best 0]]
    utl::info FLW 916 [format "%s: registers %.1f to %.1f ps, from %s to %s (%.1f ps)" $gate \
      [expr {$low - $mean}] [expr {$high - $mean}] [$net getName] [[lindex $best 0] getName] [lindex $best 1]]
  }
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  return [llength $moves]
}
