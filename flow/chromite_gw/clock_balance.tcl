source $::env(FLOW_LIB)/common/clock_taps.tcl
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

# The gates and the other registers of the east, spine and axi trees
# hang on two buffers at each tree's root (clock_trunks.tcl). The earlier branch
# gets BUFx2 cells ahead of its buffer, several at a time once the first
# have shown their delay, until the two means meet at the balance scene.
proc branch_mean { buffer clock } {
  set below [cells_below [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]]
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    if { [dict exists $below [string map {\\ {}} [get_full_name [$pin instance]]]] } {
      lappend times [dict get $corners $::balance_scene]
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 980 "no $clock registers below $buffer"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc level_gates { tree clock tolerance } {
  set block [ord::get_db_block]
  set gates [branch_mean ${tree}_gates $clock]
  set registers [branch_mean ${tree}_registers $clock]
  utl::info FLW 981 [format "%s: gated registers %.1f ps, other registers %.1f ps" $tree $gates $registers]
  set branch [expr {$gates < $registers ? "gates" : "registers"}]
  set head [[$block findInst ${tree}_$branch] findITerm A]
  set root [$head getNet]
  lassign [center [[$head getInst] getBBox]] x y
  set chain 0
  set step 20.0
  while { abs($gates - $registers) > $tolerance && $chain < 30 } {
    set before [expr {$branch == "gates" ? $gates : $registers}]
    set count [expr {max(1, int((abs($gates - $registers) - $tolerance / 2.0) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      incr chain
      set inst [place_buffer ${tree}_${branch}_delay_$chain BUFx2_ASAP7_75t_L [expr {$x + 1.0}] [expr {$y + 0.27 * $chain}]]
      $head disconnect
      $head connect [[$inst findITerm Y] getNet]
      set head [$inst findITerm A]
      $head connect $root
    }
    estimate_parasitics -placement
    set gates [branch_mean ${tree}_gates $clock]
    set registers [branch_mean ${tree}_registers $clock]
    set after [expr {$branch == "gates" ? $gates : $registers}]
    set step [expr {max(5.0, ($after - $before) / $count)}]
  }
  utl::info FLW 982 [format "%s: %d delay buffers ahead of the %s, gated registers %.1f ps, other registers %.1f ps" \
    $tree $chain $branch $gates $registers]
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

# names of the cells that a tree net clocks, through its buffers and gates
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
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        set output "NULL"
      }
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

# gates were held in place for the tree builder, and are sized up below
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# the tree and the partitions' feed both hang on the mux
tree_tap $::partition_clock_root [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]

# The constraints hold every clock pin to 85 ps. The tree is built to 80 ps
# on placement estimates, since routed clock wires come out longer. Every
# driver sized up makes its branch earlier, and a repair to 75 ps spread the
# core tree from 41 to 67 ps at SS.
repair_clock_slew 80.0
level_gates core_clock_east core_clk $tolerance
level_gates core_clock_spine core_clk $tolerance
level_gates axi_clock axi_clk $tolerance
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
