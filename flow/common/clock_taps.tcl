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

