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
  set straps [lsort -integer -index 1 [lsort -integer -index 0 $straps]]

  # VDDA takes its own two bumps, VDD and VSS a square grid of the pitch
  if { $name == "VDDA" } {
    set strap [lindex $straps [expr {[llength $straps] / 2}]]
    lassign $strap x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    foreach part {0.25 0.75} {
      puts [format "bump %s %.3f %.3f" $name [expr {$x / $dbu}] [expr {($y1 + $part * ($y2 - $y1)) / $dbu}]]
    }
    continue
  }
  set last -1e9
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set horizontal [expr {($x2 - $x1) > ($y2 - $y1)}]
    set across [expr {$horizontal ? ($y1 + $y2) / 2.0 / $dbu : ($x1 + $x2) / 2.0 / $dbu}]
    if { $across - $last < $pitch - 1e-3 } {
      continue
    }
    set last $across
    set start [expr {($horizontal ? $x1 : $y1) / double($dbu)}]
    set end [expr {($horizontal ? $x2 : $y2) / double($dbu)}]
    for {set along [expr {$start + $pitch / 2.0}]} {$along < $end} {set along [expr {$along + $pitch}]} {
      if { $horizontal } {
        puts [format "bump %s %.3f %.3f" $name $along $across]
      } else {
        puts [format "bump %s %.3f %.3f" $name $across $along]
      }
    }
  }
}
