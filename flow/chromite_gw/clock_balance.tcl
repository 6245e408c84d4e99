source $::env(PROJECT)/flow/chromite_gw/clock_procs.tcl
# The partitions' tree is joined to the core tree here, at the point where
# their registers come out level with the top's own at the slow corner. The
# partitions' own tree comes from the clock tree path arcs of their timing
# view.
set block [ord::get_db_block]
set tolerance 10.0

set ::balance_scene slow

proc partition_mean { internal } {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "bus_group" } {
      set total [expr {$total + [slow_arrival [$inst getName]/clk core_clk]}]
      incr count
    }
  }
  return [expr {$total / $count + $internal}]
}

# The divided clock's gate is joined where its registers meet the core's.
# With both corners in one session the divided clock's latency mixes them,
# so this is done in the fast corner's session of the hold repair.
proc balance_gate { tolerance } {
  set block [ord::get_db_block]
  set mux_net [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]
  set gate [[$block findInst u_clk_rst/u_axi_clock_gate/u_cell] findITerm CLK]
  set registers [register_mean core_clk]
  set divided [register_mean axi_clk]
  if { abs($divided - $registers) > $tolerance } {
    set target [expr {[slow_arrival [[$gate getInst] getName]/CLK core_clk] - ($divided - $registers)}]
    set best [nearest_arrival $mux_net $target $gate 100.0]
    if { $best != {} } {
      tree_tap $gate [lindex $best 0]
      set divided [register_mean axi_clk]
    }
  }
  utl::info FLW 975 [format "%s: axi registers %.1f ps, top registers %.1f ps" $::balance_scene $divided $registers]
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

# worst slew at the net's loads, in ps
proc load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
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

proc split_clock_net { net } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [center [[$iterm getInst] getBBox]] x y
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
      lassign [center [[$iterm getInst] getBBox]] load_x load_y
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
      if { $larger != "" && [far_load $net] <= 100.0 && !$wire_bound } {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr sized
      } elseif { [string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]] } {
        incr split [split_clock_net $net]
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

# the partitions' own insertion, midway between the two clock tree path
# arcs of their slow view
proc partition_internal {} {
  set internal {}
  foreach library $::env(ADDITIONAL_LIBS) {
    if { [string match *bus_group_slow.lib $library] } {
      set handle [open $library]
      set text [read $handle]
      close $handle
      foreach type {min_clock_tree_path max_clock_tree_path} {
        if { [regexp "timing_type : $type;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value] } {
          lappend internal $value
        }
      }
    }
  }
  if { [llength $internal] != 2 } {
    utl::error FLW 972 "no clock tree path arcs in the partition's slow view"
  }
  return [expr {([lindex $internal 0] + [lindex $internal 1]) / 2.0}]
}

# names of the cells that a tree net clocks, through its buffers
proc cells_below { net } {
  set nets [list $net]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[string match BUF* [[$inst getMaster] getName]] ? [[$inst findITerm Y] getNet] : "NULL"}]
      if { $output != "NULL" } {
        lappend nets $output
      } else {
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $found
}

# mean arrival of the partitions' registers, the east registers and the
# spine's registers at the balance scene
proc group_means { internal spine } {
  lassign [::clock_arrival::measure core_clk] name pins means
  set spine_times {}
  set east_times {}
  dict for {pin corners} $pins {
    set instance [string map {\\ {}} [get_full_name [$pin instance]]]
    if { [dict exists $spine $instance] } {
      lappend spine_times [dict get $corners $::balance_scene]
    } else {
      lappend east_times [dict get $corners $::balance_scene]
    }
  }
  if { [llength $spine_times] == 0 || [llength $east_times] == 0 } {
    utl::error FLW 976 "core_clk registers: [llength $spine_times] along the spine, [llength $east_times] east"
  }
  return [dict create partitions [partition_mean $internal] \
    east [expr {[tcl::mathop::+ {*}$east_times] / [llength $east_times] * 1e12}] \
    spine [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times] * 1e12}]]
}

# the load on the mux net that heads each group's chain, and its length
proc chain_heads {} {
  set block [ord::get_db_block]
  set mux_net [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]
  set heads {}
  foreach iterm [$mux_net getITerms] {
    set name [[$iterm getInst] getName]
    if { [regexp {^core_clock_delay_(\w+)_([0-9]+)$} $name -> group index] } {
      dict set heads $group [list $iterm $index]
    } elseif { $name in {core_clock_east core_clock_spine} } {
      dict set heads [string range $name 11 end] [list $iterm 0]
    } elseif { $name == "partition_clock_feed" } {
      dict set heads partitions [list $iterm 0]
    }
  }
  if { [dict size $heads] != 3 } {
    utl::error FLW 978 "the mux drives [dict keys $heads], not the partitions, east and spine groups"
  }
  return $heads
}

# The partitions' feed, the east tree and the spine's trunk all hang on the
# mux. Each group's mean arrival is read at the balance scene, and every
# group but the latest gets BUFx2 cells at the head of its delay chain
# beside the mux, several at a time once the first have shown their delay.
# With estimate, the wires are estimated again after each change.
proc level_groups { tolerance estimate } {
  set block [ord::get_db_block]
  set mux [$block findInst u_clk_rst/u_core_clock_mux/u_cell]
  set mux_net [[$mux findITerm Y] getNet]
  lassign [center [$mux getBBox]] mux_x mux_y
  set internal [partition_internal]
  set spine [cells_below [[[$block findInst core_clock_spine] findITerm Y] getNet]]
  set means [group_means $internal $spine]
  utl::info FLW 973 [format "%s: partitions' registers %.1f ps, east registers %.1f ps, spine registers %.1f ps" \
    $::balance_scene [dict get $means partitions] [dict get $means east] [dict get $means spine]]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set offset 0
  foreach group {partitions east spine} {
    lassign [dict get [chain_heads] $group] head chain
    set added 0
    set step 20.0
    while { $latest - [dict get $means $group] > $tolerance && $added < 40 } {
      set before [dict get $means $group]
      set count [expr {max(1, int(($latest - $before - $tolerance / 2.0) / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        incr chain
        incr added
        set inst [place_buffer core_clock_delay_${group}_$chain BUFx2_ASAP7_75t_L [expr {$mux_x + 1.0 * $offset}] \
          [expr {$mux_y + 0.27 * $chain}]]
        $head disconnect
        $head connect [[$inst findITerm Y] getNet]
        set head [$inst findITerm A]
        $head connect $mux_net
      }
      if { $estimate } {
        estimate_parasitics -placement
      }
      set means [group_means $internal $spine]
      set step [expr {max(5.0, ([dict get $means $group] - $before) / $count)}]
    }
    utl::info FLW 974 [format "%s: %d delay buffers added, %d in its chain, at %.1f ps against %.1f ps" $group $added \
      $chain [dict get $means $group] $latest]
    incr offset
  }
}

if { [info exists ::balance_procs_only] } {
  return
}

# the tree and the partitions' feed both hang on the mux
tree_tap $::partition_clock_root [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]

# The constraints hold every clock pin to 85 ps. The tree is built to 80 ps
# on placement estimates, since routed clock wires come out longer. Every
# driver sized up makes its branch earlier, and a repair to 75 ps spread the
# core tree from 41 to 67 ps at SS.
repair_clock_slew 80.0

level_groups $tolerance 1

# The divided clock's gate, balanced coarsely at the slow corner here and
# again at the fast corner in the hold stage.
balance_gate $tolerance

# The tree stage repairs setup alone. With both corners in one session the
# divided clock's latency mixes them, and its hold repair took 2,400 buffers
# on misses that the hold stages, one corner a session, do not see.
if { [info commands ::repair_timing_both] == "" } {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper { args } {
    ::repair_timing_both -setup {*}$args
  }
}

# clock paths of a partition's pin and of a top register, for the record
report_checks -path_delay max -to [get_pins u_group0/up_ready] -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_0_partition_clock.rpt
