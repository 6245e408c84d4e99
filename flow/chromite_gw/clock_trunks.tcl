source $::env(FLOW_LIB)/common/clock_taps.tcl

# Clock wires between the west edge and the east end run up the west
# channel and along the spine. The tree builder's repair of long clock
# wires puts its buffers on the straight line, over the partitions, where
# no row is, so these two nets are buffered here first, along that path.
proc trunk_point { points distance } {
  set travelled 0.0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if { $x2 == "" } {
      break
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if { $travelled + $length >= $distance && $length > 0 } {
      set part [expr {($distance - $travelled) / $length}]
      return [list [expr {$x1 + $part * ($x2 - $x1)}] [expr {$y1 + $part * ($y2 - $y1)}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lrange $points end-1 end]
}

proc trunk_length { points } {
  set length 0.0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if { $x2 != "" } {
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  return $length
}

# the loads are moved behind a chain of buffers placed along the points (um)
proc clock_trunk { name net loads points spacing {cell BUFx4_ASAP7_75t_L} } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $cell]
  set length [trunk_length $points]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  if { $count < 1 } {
    return
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set driven $net
  for {set index 1} {$index <= $count} {incr index} {
    lassign [trunk_point $points [expr {$length * $index / ($count + 1)}]] x y
    set inst [odb::dbInst_create $block $master ${name}_$index]
    [$inst findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_${index}_clock]
    $driven setSigType CLOCK
    [$inst findITerm Y] connect $driven
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm connect $driven
  }
  utl::info FLW 960 [format "%s: %d buffers over %.0f um" $name $count $length]
}


# the middle of the west channel and of the spine
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set west_group [$block findInst u_group0]
set channel_x [expr {([[ord::get_db_core] xMin] + [[$west_group getBBox] xMin]) / 2.0 / $dbu}]
set spine_y [expr {[[$west_group getBBox] yMax] / double($dbu) + $::env(SPINE_HEIGHT) / 2.0}]

# scan clock from its pin to the test clock muxes
set scan_net [$block findNet scan_clk]
set loads {}
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
lassign [center [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]] pin_x pin_y
lassign [center [[lindex $loads 0] getBBox]] load_x load_y
clock_trunk scan_clk_trunk $scan_net $loads \
  [list $pin_x $pin_y $channel_x $pin_y $channel_x $spine_y $load_x $spine_y $load_x $load_y] 60.0

# forwarded axi clock from its gate to the port's buffer
set port_net [[$block findBTerm axi_clk_o] getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
set input [$port_buffer findITerm A]
set gate_net [$input getNet]
lassign [center [[$gate_net getFirstOutput] getBBox]] gate_x gate_y
lassign [center [$input getBBox]] load_x load_y
clock_trunk axi_clk_trunk $gate_net [list $input] \
  [list $gate_x $gate_y $gate_x $spine_y $channel_x $spine_y $channel_x $load_y $load_x $load_y] 60.0

# The partitions' clock pins hang on a tree of their own along the spine,
# one buffer above each pin and the branches of each node equally long, so
# that the four pins are clocked alike. Strong repeaters keep its insertion,
# which the top's registers must match, short. Routed, a BUFx16f 120 um from
# the next read up to 106 ps of slew at SS against the constraints' 85 ps,
# so the repeaters of this tree and of the spine's trunk stand 80 um apart.
# Its feed is joined to the core tree once that is built.
set ::trunk_spacing 80.0

# loads are {iterm x} sorted by x; the result is the root buffer and its x
proc spine_tree { name loads spine_y } {
  if { [llength $loads] == 1 } {
    lassign [lindex $loads 0] iterm x
    set inst [place_buffer $name BUFx16f_ASAP7_75t_L $x $spine_y]
    $iterm connect [[$inst findITerm Y] getNet]
    return [list $inst $x]
  }
  set half [expr {[llength $loads] / 2}]
  lassign [spine_tree ${name}_0 [lrange $loads 0 [expr {$half - 1}]] $spine_y] left left_x
  lassign [spine_tree ${name}_1 [lrange $loads $half end] $spine_y] right right_x
  set x [expr {($left_x + $right_x) / 2.0}]
  set inst [place_buffer $name BUFx16f_ASAP7_75t_L $x $spine_y]
  set net [[$inst findITerm Y] getNet]
  foreach {child child_x} [list $left $left_x $right $right_x] {
    set input [$child findITerm A]
    $input connect $net
    clock_trunk [$child getName]_wire $net [list $input] [list $x $spine_y $child_x $spine_y] $::trunk_spacing \
      BUFx16f_ASAP7_75t_L
  }
  return [list $inst $x]
}

set loads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "bus_group" } {
    set iterm [$inst findITerm clk]
    lappend loads [list $iterm [lindex [center [$iterm getBBox]] 0]]
    $iterm disconnect
  }
}
lassign [spine_tree partition_clock [lsort -real -index 1 $loads] $spine_y] root root_x

lassign [center [[$block findInst u_clk_rst/u_core_clock_mux/u_cell] getBBox]] mux_x mux_y

# fed from beside the core clock mux, up the east end and along the spine
set feed [place_buffer partition_clock_feed BUFx16f_ASAP7_75t_L $mux_x $mux_y]
set input [$root findITerm A]
$input connect [[$feed findITerm Y] getNet]
clock_trunk partition_clock_feed_wire [[$feed findITerm Y] getNet] [list $input] \
  [list $mux_x $mux_y $mux_x $spine_y $root_x $spine_y] $::trunk_spacing BUFx16f_ASAP7_75t_L
set ::partition_clock_root [$feed findITerm A]
utl::info FLW 961 [format "partition clock tree of %d pins, root at x %.1f um" [llength $loads] $root_x]

# The divided clock's gate drives the root of its registers' tree. As an
# ICGx1 it took 86 ps and gave 77 ps of slew at SS, and its registers came out
# 38 ps after the core's, more than any tap on the core tree near the gate
# could take back.
[$block findInst u_clk_rst/u_axi_clock_gate/u_cell] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# The top's own core_clk registers stand in two places, along the spine over
# the partitions and east of G3 around the mux. One tree over both put its
# root at their centroid in the spine, 270 um from the mux, and spread 388 ps
# at SS. Each place gets a tree of its own, the east one from a buffer
# beside the mux and the spine's from the end of a trunk along the spine.
# clock_balance.tcl levels the two with the partitions.
set mux_net [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]
set spine_end [expr {[[[$block findInst u_group3] getBBox] xMax] / double($dbu)}]
set east_loads {}
set spine_loads {}
foreach iterm [$mux_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [lindex [center [$inst getBBox]] 0] < $spine_end && ![[$inst getMaster] isBlock] } {
    lappend spine_loads $iterm
  } else {
    lappend east_loads $iterm
  }
}

set east_root [place_buffer core_clock_east BUFx16f_ASAP7_75t_L $mux_x $mux_y]
foreach iterm $east_loads {
  $iterm disconnect
  $iterm connect [[$east_root findITerm Y] getNet]
}
[$east_root findITerm A] connect $mux_net

set spine_x 0.0
foreach iterm $spine_loads {
  set spine_x [expr {$spine_x + [lindex [center [$iterm getBBox]] 0] / [llength $spine_loads]}]
}
set spine_root [place_buffer core_clock_spine BUFx16f_ASAP7_75t_L $mux_x $mux_y]
set spine_net [[$spine_root findITerm Y] getNet]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $spine_net
}
[$spine_root findITerm A] connect $mux_net
clock_trunk core_clock_spine_wire $spine_net $spine_loads \
  [list $mux_x $mux_y $mux_x $spine_y $spine_x $spine_y] $::trunk_spacing BUFx16f_ASAP7_75t_L
set spine_end_buffer [[[[lindex $spine_loads 0] getNet] getFirstOutput] getInst]
utl::info FLW 962 [format "core tree split: %d loads east, %d along the spine from x %.1f um" \
  [llength $east_loads] [llength $spine_loads] $spine_x]

# Registers behind a clock gate are clocked a gate and a tree later than
# the rest. The tree builder levels neither against the other on listed
# nets, so each tree is split at its root into one net for the
# gates and one for the other registers, each with a tree of its own, and
# clock_balance.tcl delays the earlier of the two. Gates of srams are left
# with the registers, since they take their own tap after the tree, and a
# trunk's buffer stays on the root.
proc split_gates { name net } {
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set sram 0
    if { [string match ICG* [[$inst getMaster] getName]] } {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        set sram [expr {$sram || [string match fakeram* [[[$load getInst] getMaster] getName]]}]
      }
      if { !$sram } {
        lappend gates $iterm
        continue
      }
    }
    lappend registers $iterm
  }
  lassign [center [[[$net getFirstOutput] getInst] getBBox]] x y
  foreach {branch loads} [list gates $gates registers $registers] {
    set inst [place_buffer ${name}_$branch BUFx16f_ASAP7_75t_L $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$inst findITerm Y] getNet]
    }
    [$inst findITerm A] connect $net
  }
  utl::info FLW 963 [format "%s: %d gates and %d other loads on trees of their own" $name [llength $gates] [llength $registers]]
}

split_gates core_clock_east [[$east_root findITerm Y] getNet]
split_gates core_clock_spine [[$spine_end_buffer findITerm Y] getNet]
split_gates axi_clock [[[$block findInst u_clk_rst/u_axi_clock_gate/u_cell] findITerm GCLK] getNet]

source $::env(PROJECT)/flow/chromite_gw/legalize.tcl

# The tree builder moves a net's driver to the root of the tree it builds,
# which took the east root 53 um from its delay chain. The two trees' roots
# keep their places once legal.
detailed_placement
foreach inst [list $east_root $spine_root $spine_end_buffer] {
  $inst setPlacementStatus FIRM
}
