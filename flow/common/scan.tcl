proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "no port $name"
  }
  return [$bterm getNet]
}

# Each DFFHQN becomes the SDFH of the same strength and Vt under the same
# name. Both drive QN only, so the functional nets stay and chains invert.
proc scan_swap { scan_enable } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> strength vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 911 "no SDFHx${strength} for $master_name"
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr count
  }
  utl::info FLW 912 "scan swap: $count flops to SDFH"
  return $count
}

# the port's own net, or the net past a port buffer
proc chain_net { name direction } {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { $direction == "in" && [$iterm isInputSignal] } {
      return [[$inst findITerm Y] getNet]
    }
    if { $direction == "out" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 } {
      return [list buffer [$inst findITerm A]]
    }
  }
  if { $direction == "in" } {
    return $net
  }
  return [list port [[ord::get_db_block] findBTerm $name]]
}

proc first_stage_sync { inst } {
  return [string match {*u_sync*stage1*} [$inst getName]]
}

# The RTL holds each scan output low with a tie cell. Once the port moves to
# the chain's end, the tie and its net go too: left in place, the netlist
# writer joins them to the port by name and ties the last flop low.
proc drop_tie { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# The tie cell kept a scan output out of port buffering, and the chain's
# last flop drives logic as well, so the port gets a buffer of its own. It
# starts at the port, and detailed placement legalizes it.
proc port_buffer { bterm net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stem [string map {[ "" ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set port_net [odb::dbNet_create $block ${stem}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  set core [ord::get_db_core]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  $buffer setLocation $x [expr {[$core yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
}

# Chains are cut from the flops in order of location. Each chain takes a
# band of the core from the west; within it the west half is walked south
# and the east half north, so both ends lie near the north edge ports.
# A chain's flops in stripes along the longer side of its band, every second
# stripe the other way, and an even count of stripes, so that the chain ends
# on the side where it starts and crosses each cut of its band once a stripe.
proc serpentine_order { band stripe } {
  set xs [lmap item $band { lindex $item 1 }]
  set ys [lmap item $band { lindex $item 2 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $x_span >= $y_span } {
    set across 2
    set along 1
    set span $y_span
    set low [tcl::mathfunc::min {*}$ys]
  } else {
    set across 1
    set along 2
    set span $x_span
    set low [tcl::mathfunc::min {*}$xs]
  }
  set count [expr {max(2, 2 * int(ceil($span / (2.0 * $stripe))))}]
  set width [expr {max(1.0, double($span) / $count)}]
  set keyed {}
  foreach item $band {
    set index [expr {min($count - 1, int(([lindex $item $across] - $low) / $width))}]
    set position [lindex $item $along]
    lappend keyed [list [lindex $item 0] $index [expr {$index % 2 ? -$position : $position}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
}

# The flops behind one clock gate follow each other in the chain, where the
# walk meets the first of them, so that the chain steps between the gated
# branches and the rest of the tree, whose clocks arrive apart, only on
# entering and leaving each bank. Stepping at random between them wanted
# more hold buffers than repair may add (RSZ-0060).
proc group_gated { order } {
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set root [lindex [lsort -integer -stride 2 -index 1 -decreasing [dict map {net insts} $groups { llength $insts }]] 0]
  set grouped {}
  set done [dict create]
  foreach inst $order {
    set net [[[$inst findITerm CLK] getNet] getName]
    if { $net == $root } {
      lappend grouped $inst
    } elseif { ![dict exists $done $net] } {
      lappend grouped {*}[dict get $groups $net]
      dict set done $net 1
    }
  }
  return $grouped
}

proc scan_stitch { chain_in chain_out chains {stripe 0} } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if { $total < $chains } {
    utl::error FLW 913 "only $total scan flops for $chains chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    if { $stripe > 0 } {
      set order [serpentine_order $band [expr {round($stripe * [$block getDefUnits])}]]
    } else {
      set half [expr {[llength $band] / 2}]
      set down [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
      set up [lsort -integer -index 2 [lrange $band $half end]]
      set order [group_gated [lmap item [concat $down $up] { lindex $item 0 }]]
    }

    # a synchronizer's first stage never ends a chain
    if { [first_stage_sync [lindex $order end]] } {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if { ![first_stage_sync [lindex $order $index]] } {
          set moved [lindex $order $index]
          set order [concat [lreplace $order $index $index] [list $moved]]
          break
        }
      }
    }

    set net [chain_net "$chain_in\[$chain\]" in]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $output connect $net
      }
    }
    lassign [chain_net "$chain_out\[$chain\]" out] kind object
    set old_net [$object getNet]
    $object disconnect
    drop_tie $old_net
    if { $kind == "port" } {
      port_buffer $object $net
    } else {
      $object connect $net
    }
    utl::info FLW 914 "scan chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
  }
}
