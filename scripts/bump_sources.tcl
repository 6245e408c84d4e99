# bump sites on the M9 straps of each supply, printed as "bump NET X Y"
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::env(BUMP_PITCH)

foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts "missing net $name"
    exit 1
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if { [llength $straps] == 0 } {
    puts "no M9 strap on $name"
    exit 1
  }
  set straps [lsort -integer -index 0 $straps]
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if { $x2 - $x1 > $y2 - $y1 } {
      puts "no M9 strap of $name runs north to south"
      exit 1
    }
  }

  # Each bump lands on its strap through a pad, which is taken as points along
  # the strap at the strap's width apart over the pad's length.
  set pad $::env(BUMP_PAD)
  set step [expr {([lindex $straps 0 2] - [lindex $straps 0 0]) / double($dbu)}]
  set offsets {}
  for {set offset [expr {($step - $pad) / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + $step}]} {
    lappend offsets $offset
  }

  # VDDA takes its own two bumps, VDD and VSS a square grid of the pitch, VSS
  # half a pitch off in both directions so that the two rails' bumps alternate
  if { $name == "VDDA" } {
    set strap [lindex $straps [expr {[llength $straps] / 2}]]
    lassign $strap x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    foreach part {0.25 0.75} {
      set y [expr {($y1 + $part * ($y2 - $y1)) / $dbu}]
      foreach offset $offsets {
        puts [format "bump %s %.3f %.3f" $name $x [expr {$y + $offset}]]
      }
    }
    continue
  }
  set phase [expr {$name == "VSS" ? 0.5 : 0.0}]
  set first [expr {([lindex $straps 0 0] + [lindex $straps 0 2]) / 2.0 / $dbu + $phase * $pitch}]
  set last -1e9
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set across [expr {($x1 + $x2) / 2.0 / $dbu}]
    if { $across < $first - 1e-3 || $across - $last < $pitch - 1e-3 } {
      continue
    }
    set last $across
    set start [expr {$y1 / double($dbu)}]
    set end [expr {$y2 / double($dbu)}]
    for {set along [expr {$start + (0.5 + $phase) * $pitch}]} {$along + $pad / 2.0 <= $end} {set along [expr {$along + $pitch}]} {
      foreach offset $offsets {
        puts [format "bump %s %.3f %.3f" $name $across [expr {$along + $offset}]]
      }
    }
  }
}
