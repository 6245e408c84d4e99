# Clock edits of the top's ECO, at the slow corner with routed parasitics.
set ::balance_procs_only 1
source $::env(FLOW_LIB)/chromite_gw/clock_balance.tcl
set ::balance_scene slow
set block [ord::get_db_block]

# registers on the top's port paths of core_clk: the top's scan chain ends
# and the CAN and LIN input registers
proc port_registers {} {
  set block [ord::get_db_block]
  set pins {}
  foreach port [get_ports {scan_in[*] can_rx[*] lin_rx[*]}] {
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [get_ports {scan_out[*]}] {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    if { [catch {$pin instance} instance] || $instance == "NULL" } {
      continue
    }
    set name [string map {\\ {}} [get_full_name $instance]]
    if { $name ni $registers && [[[$block findInst [string map {[ \\[ ] \\]} $name]] getMaster] getName] != "bus_group" } {
      lappend registers $name
    }
  }
  return $registers
}

# SRAMs, the PMA and the partitions, in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set dbu [$block getDefUnits]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# whether the box spanned by two points meets a macro, so that a wire between
# them must climb over it or go round it
proc crosses_macro { x1 y1 x2 y2 } {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if { $low_x < $right && $left < $high_x && $low_y < $top && $bottom < $high_y } {
      return 1
    }
  }
  return 0
}

# The core tree's nets with the arrival at each driver, read once, so that no
# register lands on another's new buffer. New buffers hang on leaf nets
# alone, which are short, so that the branch nets keep their wires.
set tree [tree_arrivals [[[$block findInst u_clk_rst/u_core_clock_mux/u_cell] findITerm Y] getNet]]
set tree_nets {}
foreach item $tree {
  dict set tree_nets [[lindex $item 0] getName] 1
}
proc own_buffer { name target { current "" } } {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    utl::error FLW 948 "no register $name"
  }
  set iterm NULL
  foreach candidate [$inst getITerms] {
    if { [$candidate getNet] != "NULL" && [[$candidate getNet] getSigType] == "CLOCK" && [$candidate isInputSignal] } {
      set iterm $candidate
    }
  }
  if { $iterm == "NULL" } {
    utl::error FLW 949 "no clock pin at $name"
  }
  lassign [center [$inst getBBox]] x y

  # A register behind a clock gate, or on the divided clock, must keep its
  # net, since a core tree net would clock it in every core cycle. The ECO of
  # the layout of commit 57e820d hung u_uplink_regs/strobe[0], a late port
  # register behind its request gate, on a core leaf, and the workload failed
  # on the netlist with wrong MAC addresses. Such a register with a slow pin
  # gets its buffer from its own net, and one off the port arrival stays.
  set own_net [$iterm getNet]
  if { ![dict exists $::tree_nets [$own_net getName]] } {
    if { $current != "" } {
      utl::info FLW 918 [format "%s stays at %.1f ps, since its clock net %s is not on the core tree" \
        $name $current [$own_net getName]]
      return 0
    }
    incr ::own_buffers
    set buffer [place_buffer eco_clock_$::own_buffers BUFx4_ASAP7_75t_L $x $y]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    [$buffer findITerm A] connect $own_net
    utl::info FLW 919 [format "%s on its own buffer from its own net %s" $name [$own_net getName]]
    return 1
  }

  # a new BUFx4 adds some 20 ps to the arrival at its driver
  set best {}
  foreach item $::tree {
    lassign $item net time
    set driver [[$net getFirstOutput] getInst]
    if { ![string match clkbuf_leaf_* [$driver getName]] } {
      continue
    }
    lassign [center [$driver getBBox]] driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) > 40.0 || [crosses_macro $driver_x $driver_y $x $y] } {
      continue
    }
    if { $best == {} || abs($time + 20.0 - $target) < abs([lindex $best 1] + 20.0 - $target) } {
      set best $item
    }
  }
  if { $best == {} } {
    utl::warn FLW 967 "no core tree net within reach of $name"
    return 0
  }
  # a port register moves only where it comes nearer its target
  if { $current != "" && abs([lindex $best 1] + 20.0 - $target) >= abs($current - $target) - 5.0 } {
    utl::info FLW 965 [format "%s stays at %.1f ps, since no tree net within reach comes nearer %.1f ps" \
      $name $current $target]
    return 0
  }
  incr ::own_buffers
  set buffer [place_buffer eco_clock_$::own_buffers BUFx4_ASAP7_75t_L $x $y]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect [lindex $best 0]
  utl::info FLW 968 [format "%s on its own buffer from %s (%.1f ps at its driver), now %.1f ps" $name \
    [[lindex $best 0] getName] [lindex $best 1] [slow_arrival $name/[[$iterm getMTerm] getName] core_clk]]
  return 1
}

# A late port register takes the faster twin of the clock buffers above it,
# from its leaf up, which keeps every wire. Its leaf's other registers come
# earlier with it. The walk passes a clock gate and takes its twin too: on
# the layout of commit 3a86395 with the AXI inputs' hold buffers at RVT,
# u_uplink_regs/address[8], a chain end behind its request gate, stayed at
# 842.4 ps against the mean of 786.9 ps with its two buffers swapped, and
# read 63.7 ps from the mean at SS in the sign-off against 62.05 ps.
proc faster_clock_path { name target } {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set net [[$inst findITerm CLK] getNet]
  set before [slow_arrival $name/CLK core_clk]
  set swapped {}
  for { set level 0 } { $level < 4 } { incr level } {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { ![regexp {^((?:BUF|ICG).*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] } {
      break
    }
    if { $vt != "SL" } {
      $driver swapMaster [[ord::get_db] findMaster $stem[expr {$vt == "R" ? "L" : "SL"}]]
      lappend swapped [$driver getName]
      if { [slow_arrival $name/CLK core_clk] - $target <= 30.0 } {
        break
      }
    }
    if { [string match ICG* $master] } {
      set gate $driver
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  utl::info FLW 947 [format "%s from %.1f to %.1f ps, faster twins of %s" $name $before \
    [slow_arrival $name/CLK core_clk] [join $swapped ", "]]

  # A gate still late takes its clock from the input of the buffer above it.
  # With the twins alone u_uplink_regs/address[8] stood 41.8 ps after the
  # mean at SS, and the sign-off read it 63.5 ps from the mean at FF.
  if { ![info exists gate] || [slow_arrival $name/CLK core_clk] - $target <= 30.0 } {
    return
  }
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set above [[$old_net getFirstOutput] getInst]
  if { ![string match BUF* [[$above getMaster] getName]] } {
    return
  }
  set above_name [$above getName]
  $clock_pin disconnect
  $clock_pin connect [[$above findITerm A] getNet]
  if { [llength [$old_net getITerms]] == 1 } {
    odb::dbInst_destroy $above
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 946 [format "%s behind %s, whose clock now comes from above %s, at %.1f ps" $name \
    [$gate getName] $above_name [slow_arrival $name/CLK core_clk]]
}

# Sign-off holds each port register within 62 ps of the mean arrival at all
# the clock's registers, which the port delays count from, and the RX side of
# the MAC sat 85 ps late. A port register more than 30 ps from the mean gets
# a clock buffer of its own, on a leaf net that brings it nearer. A late one
# that no leaf within reach brings nearer takes faster clock buffers above
# it, as above G0, where the leaves near the input registers are all late.
# Faster buffers alone left u_can_rx_register/sampled[15] 65 ps late here on
# the layout of commit b5f443f, and 63.5 ps (TT) and 69.0 ps (FF) late in the
# sign-off. A clock pin over 60 ps of slew at this corner gets a buffer
# beside it at its own arrival.
set ::own_buffers 0

# A chain may end on an rx register, whose path to scan_out is the rx
# crossing's and has no core_clk arrival to balance.
proc on_core_clock { name } {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name/CLK] 0]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict exists $found core_clk $::balance_scene]
}
set ports [lmap name [port_registers] { expr { [on_core_clock $name] ? $name : [continue] } }]
set target [register_mean core_clk]
foreach name $ports {
  set arrival($name) [slow_arrival $name/CLK core_clk]
}
set arrivals [lmap name $ports { set arrival($name) }]
utl::info FLW 969 [format "%d port registers from %.1f to %.1f ps, registers' mean %.1f ps" [llength $ports] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set name [string map {\\ {}} [sta::get_full_name $pin]]
  if { [string match */CLK $name] && [get_property $pin slew_max] > 60.0 } {
    dict set slow_pins [file dirname $name] [get_property $pin slew_max]
  }
}
foreach name $ports {
  set arrival($name) [slow_arrival $name/CLK core_clk]
  if { [dict exists $slow_pins $name] } {
    own_buffer $name $target
  } elseif { $arrival($name) - $target > 30.0 } {
    if { ![own_buffer $name $target $arrival($name)] } {
      faster_clock_path $name $target
    }
  } elseif { $target - $arrival($name) > 30.0 } {
    own_buffer $name $target $arrival($name)
  }
}
dict for {name slew} $slow_pins {
  if { $name ni $ports } {
    utl::info FLW 970 [format "%s/CLK at %.1f ps of slew" $name $slew]
    own_buffer $name [slow_arrival $name/CLK core_clk]
  }
}

# A register that its leaf buffer reaches only over or round an SRAM gets a
# buffer on its own side. The tree builder clustered registers of the egress
# and ingress buffers across an SRAM pair's channel, and the rerouted leaf
# wire went round the SRAMs to 149 ps of slew at the typical corner.
set across 0
foreach item $tree {
  lassign $item net time
  set driver [[$net getFirstOutput] getInst]
  if { ![string match clkbuf_leaf_* [$driver getName]] } {
    continue
  }
  lassign [center [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [center [$inst getBBox]] x y
    if { [crosses_macro $driver_x $driver_y $x $y] } {
      incr across
      own_buffer [string map {\\ {}} [$inst getName]] [expr {$time + 10.0}]
    }
  }
}
utl::info FLW 966 "$across registers across a macro from their leaf buffer"
