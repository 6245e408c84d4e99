source $::env(PROJECT)/flow/chromite_gw/clock_procs.tcl
# The partitions' tree is joined to the core tree here, at the point where
# their registers come out level with the top's own at the slow corner. The
# partitions' own tree comes from the clock tree path arcs of their timing
# view.
set block [ord::get_db_block]
set tolerance 10.0

set ::balance_scene slow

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

# nets of the core tree below the mux, with the arrival at each driver
proc tree_arrivals { root } {
  set nets [list $root]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found [list $net [slow_arrival [driver_pin $net] core_clk]]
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

# the tree net nearest the target arrival whose driver stands within reach
proc nearest_arrival { root target iterm reach } {
  lassign [center [$iterm getBBox]] x y
  set best {}
  foreach item [tree_arrivals $root] {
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

if { [info exists ::balance_procs_only] } {
  return
}

# the partitions' own insertion, midway between its two arcs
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
set internal [expr {([lindex $internal 0] + [lindex $internal 1]) / 2.0}]

# the tree and the partitions' feed both hang on the mux
set mux [$block findInst u_clk_rst/u_core_clock_mux/u_cell]
set mux_net [[$mux findITerm Y] getNet]
lassign [center [$mux getBBox]] mux_x mux_y

# partitions first at the mux
tree_tap $::partition_clock_root $mux_net
set partitions [partition_mean $internal]
set registers [register_mean core_clk]
utl::info FLW 973 [format "partitions' registers %.1f ps, top registers %.1f ps" $partitions $registers]

# The earlier side gets a delay chain beside the mux, a buffer at a time:
# the rest of the core tree when the partitions are late, the partitions'
# feed when they are early.
proc delay_buffer { chain loads net x y } {
  set inst [place_buffer core_clock_delay_$chain BUFx2_ASAP7_75t_L $x [expr {$y + 0.27 * $chain}]]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  return [list [$inst findITerm A]]
}

set chain 0
if { $partitions > $registers } {
  set loads {}
  foreach iterm [$mux_net getITerms] {
    if { [$iterm isInputSignal] && $iterm != $::partition_clock_root } {
      lappend loads $iterm
    }
  }
} else {
  set loads [list $::partition_clock_root]
}
while { abs($partitions - $registers) > $tolerance && $chain < 40 } {
  set gap [expr {$partitions - $registers}]
  incr chain
  set loads [delay_buffer $chain $loads $mux_net $mux_x $mux_y]
  estimate_parasitics -placement
  set registers [register_mean core_clk]
  set partitions [partition_mean $internal]
  if { ($partitions - $registers) * $gap < 0 } {
    break
  }
}
utl::info FLW 974 [format "%d delay buffers, partitions' registers %.1f ps, top registers %.1f ps" \
  $chain $partitions $registers]

# clock paths of a partition's pin and of a top register, for the record
report_checks -path_delay max -to [get_pins u_group0/up_ready] -format full_clock_expanded -scenes slow \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_0_partition_clock.rpt
