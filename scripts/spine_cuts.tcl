# nets across vertical cuts of the top's spine, by function, on a placed
# database (make spine-cuts-chromite_gw)
# A net counts at a cut when its pins lie on both sides of it.

set db_path $::env(SPINE_DB)
if { ![file exists $db_path] } {
  puts stderr "spine_cuts: no database $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string first "/" [$inst getName]] < 0 && [regexp {^(BUF|INV|HB)} $name] }]
}

# the module of an instance is its first name level
proc unit_of { inst } {
  set name [$inst getName]
  set slash [string first "/" $name]
  if { $slash < 0 } {
    return $name
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

# functional ends of a net: repeaters that placement added are looked through
proc ends { net direction visited } {
  upvar $visited seen
  set result {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_output [expr { [$iterm getIoType] == "OUTPUT" }]
    if { ($direction == "driver") != $is_output } {
      continue
    }
    if { [is_buffer $inst] } {
      if { [info exists seen([$inst getName])] } {
        continue
      }
      set seen([$inst getName]) 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net == "NULL" || $other_net == $net } {
          continue
        }
        if { [[$other getMTerm] getSigType] in {POWER GROUND} } {
          continue
        }
        lappend result {*}[ends $other_net $direction seen]
      }
    } else {
      lappend result [list [unit_of $inst] [[$iterm getMTerm] getName] [[$iterm getMTerm] getSigType]]
    }
  }
  foreach bterm [$net getBTerms] {
    set is_input [expr { [$bterm getIoType] == "INPUT" }]
    if { ($direction == "driver") == $is_input } {
      lappend result [list port [$bterm getName] SIGNAL]
    }
  }
  return $result
}

proc function_of { net } {
  array set seen {}
  set drivers [ends $net driver seen]
  array unset seen
  array set seen {}
  set loads [ends $net load seen]
  set all [concat $drivers $loads]
  set units [lsort -unique [lmap item $all { lindex $item 0 }]]
  set pins [lmap item $all { lindex $item 1 }]
  set driver_units [lsort -unique [lmap item $drivers { lindex $item 0 }]]

  if { [$net getSigType] == "CLOCK" || "CLOCK" in [lmap item $loads { lindex $item 2 }] } {
    return clocks
  }
  # a chain link that shares a functional net counts with that function
  set functional [lsearch -all -inline -not -regexp $loads {^\S+ (SI|SE|scan_\S+) }]
  if { [lsearch -regexp $pins {^scan_}] >= 0 || $functional == {} } {
    return scan
  }
  set all [concat $drivers $functional]
  set units [lsort -unique [lmap item $all { lindex $item 0 }]]
  set pins [lmap item $all { lindex $item 1 }]
  if { [lsearch -regexp $pins {^(can_|lin_)}] >= 0 || [lsearch -regexp $units {^u_(can|lin)_rx_register}] >= 0 } {
    return "CAN and LIN"
  }
  if { [lsearch -regexp $driver_units {^u_(axi|uplink)_regs$}] >= 0 && [lsearch -regexp $units {^u_tunnel_(encap|decap)$}] >= 0 } {
    return "register fields to the tunnel units"
  }
  if { [lsearch -regexp $pins {^cfg_rsp}] >= 0 || [lsearch -regexp $units {^u_response_merge}] >= 0 } {
    return "configuration responses"
  }
  if { [lsearch -regexp $pins {^cfg_req}] >= 0 || [lsearch -regexp $units {^u_(cfg_master|uplink_regs)$}] >= 0 } {
    return "configuration requests"
  }
  if { [lsearch -regexp $pins {^(rst_n|irq)$}] >= 0 || "u_clk_rst" in $units } {
    return "resets and interrupts"
  }
  if { [lsearch -regexp $pins {^up_}] >= 0 || [lsearch -regexp $units {^u_(up_slice|group_arbiter)}] >= 0 } {
    return "up-links and arbiter"
  }
  if { [lsearch -regexp $pins {^dn_}] >= 0 || [lsearch -regexp $units {^u_down_slice}] >= 0 } {
    return "down-links"
  }
  if { $units == {u_axi_regs} } {
    return "AXI registers, internal"
  }
  if { "u_axi_regs" in $units } {
    return "AXI registers, status and events"
  }
  if { [lsearch -regexp $units {^u_(tunnel_encap|egress_|mac_tx|pcs_tx|gearbox_tx)}] >= 0 } {
    return "transmit path"
  }
  if { [lsearch -regexp $units {^u_(tunnel_decap|ingress_|mac_rx|pcs_rx|rx_fifo|gearbox_rx)}] >= 0 } {
    return "receive path"
  }
  return "other: [join $units {, }]"
}

# cuts: the middle of each partition, and halfway across the channel east of the last
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "bus_group" } {
    lappend partitions [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partitions [lsort -integer -index 1 $partitions]
if { [llength $partitions] != 4 } {
  puts stderr "spine_cuts: [llength $partitions] partitions, expected 4"
  exit 1
}
set cuts {}
foreach partition $partitions {
  lassign $partition name low high
  lappend cuts [list [string map {u_group G} $name] [expr {($low + $high) / 2}]]
}
set east_edge [lindex $partitions end 2]
set macro_west {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] != "bus_group" && [[$inst getBBox] xMin] > $east_edge } {
    lappend macro_west [[$inst getBBox] xMin]
  }
}
if { $macro_west == {} } {
  puts stderr "spine_cuts: no macro east of the partitions"
  exit 1
}
lappend cuts [list east [expr {($east_edge + [tcl::mathfunc::min {*}$macro_west]) / 2}]]

# pin spans of every signal net
set counts [dict create]
set totals [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend xs [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set function ""
  foreach cut $cuts {
    lassign $cut label x
    if { $low < $x && $x < $high } {
      if { $function == "" } {
        set function [function_of $net]
      }
      dict incr counts "$label|$function"
      dict incr totals $label
    }
  }
}

# table: one row per function, one column per cut
set functions {}
dict for {key count} $counts {
  lappend functions [lindex [split $key |] 1]
}
set functions [lsort -unique $functions]
set labels [lmap cut $cuts { lindex $cut 0 }]
puts [format "%-42s %s" "cut x (um)" [join [lmap cut $cuts { format %10.1f [expr {double([lindex $cut 1]) / $dbu}] }] ""]]
puts [format "%-42s %s" "function" [join [lmap label $labels { format %10s $label }] ""]]
foreach function $functions {
  set row {}
  foreach label $labels {
    set value 0
    if { [dict exists $counts "$label|$function"] } {
      set value [dict get $counts "$label|$function"]
    }
    lappend row [format %10d $value]
  }
  puts [format "%-42s %s" $function [join $row ""]]
}
puts [format "%-42s %s" "total" [join [lmap label $labels { format %10d [dict get $totals $label] }] ""]]
