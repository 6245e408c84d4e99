source $::env(FLOW_LIB)/common/macros.tcl

# the flop behind a net, and the buffers and inverters on the way
proc driving_chain { net } {
  set chain {}
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] } {
      return $chain
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc move_cell { inst x y } {
  $inst setLocation [dbu $x] [dbu $y]
  utl::info FLW 951 [format "%s at %.1f %.1f" [$inst getName] $x $y]
}

# Reset pipeline: the last stage of each copy and its output inverter stand in
# the spine right above the partition's reset pin, so that the partition gets
# nearly the whole cycle for its own reset fan-out.
set block [ord::get_db_block]
set last_stages {}
foreach partition [lsort [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] == "bus_group" ? [$inst getName] : [continue] } }]] {
  set pin [[$block findInst $partition] findITerm rst_n]
  set chain [driving_chain [$pin getNet]]
  set last [expr { $chain == {} ? "" : [[lindex $chain end] getName] }]
  if { ![string match {u_clk_rst/reset_stage2*} $last] || $last in $last_stages } {
    utl::error FLW 952 "no reset pipeline register of its own drives $partition/rst_n"
  }
  lappend last_stages $last
  set pin_box [$pin getBBox]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {[um [$pin_box yMax]] + 0.54}]
  foreach inst $chain {
    move_cell $inst $x $y
    set x [expr {$x + 1.0}]
  }
}

source $::env(FLOW_LIB)/common/scan.tcl

# The top's CAN and LIN input registers are the first flop on an
# asynchronous pin, so no chain may end on them either.
rename first_stage_sync first_synchronizer_stage
proc first_stage_sync { inst } {
  set name [$inst getName]
  return [expr {[first_synchronizer_stage $inst] || [string match {*u_can_rx_register*} $name]
                || [string match {*u_lin_rx_register*} $name]}]
}

# The flops of each clock net stay together in a chain. The rx registers'
# tree is far shorter than the core's, and the divided clock's gate is
# balanced only after the tree is built, so a chain that stepped between
# them at random wanted over 5,000 hold buffers (RSZ-0060).
rename serpentine_order serpentine_stripes
proc serpentine_order { band stripe } {
  set groups [dict create]
  foreach item $band {
    dict lappend groups [[[[lindex $item 0] findITerm CLK] getNet] getName] $item
  }
  set order {}
  foreach clock_net [lsort [dict keys $groups]] {
    lappend order {*}[serpentine_stripes [dict get $groups $clock_net] $stripe]
  }
  return $order
}

# Ordered by height alone, the chains ran back and forth along the spine, and
# up to 100 of their nets crossed one cut of it. In stripes of 5 um along
# each chain's band they cross a cut a few times.
scan_stitch scan_in scan_out 4 5.0
