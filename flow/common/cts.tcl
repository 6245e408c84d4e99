# srams back on the register tree, each on the leaf net whose buffer is nearest its clock pin
proc leaf_nets { root } {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root]]
  set leaves {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend nets $output
        incr below
      }
    }
    if { !$below } {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach item $::sram_clock_pins {
  lassign $item iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 952 [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
}

# the timer misses some of the tree builder's edits until told
sta::network_changed

# Port budgets count from the clock's mean arrival at the registers, so
# timing is repaired once the tree exists and the constraints see it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_LIB)/common/setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance $::env(FLOW_LIB)/$::env(DESIGN_NICKNAME)/clock_balance.tcl
source $::env(FLOW_LIB)/common/clock_taps.tcl
if { ![file exists $balance] } {
  port_clock_buffers 75.0
  estimate_parasitics -placement
}

# An sram behind its own gate is clocked the gate's delay after the tap, so
# the gate moves to the tree net whose arrival brings the sram's clock pin
# level with the mean of the registers at the slow corner.
set register_arrival [register_mean core_clk]
foreach item $::sram_clock_pins {
  lassign $item iterm root
  if { [[$iterm getMTerm] getName] != "CLK" } {
    continue
  }
  set gate [[$iterm getInst] getName]
  set sram_pin ""
  foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if { [string match fakeram* [[[$load getInst] getMaster] getName]] } {
      set sram_pin [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  set delay [expr {[slow_arrival $sram_pin core_clk] - [slow_arrival $gate/CLK core_clk]}]
  set best [nearest_arrival [[ord::get_db_block] findNet $root] [expr {$register_arrival - $delay}] $iterm 60.0]
  if { $best == {} } {
    utl::error FLW 953 "no tree net within 60 um of $gate"
  }
  tree_tap $iterm [lindex $best 0]
  utl::info FLW 954 [format "%s on %s: sram clock %.1f ps, registers %.1f ps" $gate [[lindex $best 0] getName] \
    [slow_arrival $sram_pin core_clk] $register_arrival]
}

# A level's own joins to the tree hold its pins to the clock path's
# transition limit (85 ps). Elsewhere the tree is held to 75 ps here, on
# placement estimates, since routed clock wires come out longer and no ECO
# follows. The tree builder's own tree had 112 pins of the partition over
# 85 ps at SS in flat timing, behind gates that drive their tree's root.
if { [file exists $balance] } {
  source $balance
} else {
  repair_clock_slew 75.0

  # two rounds, since each moved gate shifts the mean
  center_gated_banks core_clk 30.0 60.0
  center_gated_banks core_clk 30.0 60.0

  # the moved gates load their new nets, delay buffers' among them
  repair_clock_slew 75.0
}

source $::env(FLOW_LIB)/common/timing_report.tcl
source $::env(FLOW_LIB)/common/clock_report.tcl
timing_report 4_0_tree
clock_report 4_0_tree

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_report 4_1_cts
clock_report 4_1_cts
