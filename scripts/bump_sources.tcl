# bump sites on the M9 straps of each supply: each bump's centre as
# "pad NET X Y", then its feed points as "bump NET X Y"
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set spacing $::env(BUMP_SPACING)

# straps in microns, west to east
set straps [dict create]
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts "missing net $name"
    exit 1
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M9" } {
        lappend boxes [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
          [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  if { [llength $boxes] == 0 } {
    puts "no M9 strap on $name"
    exit 1
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x2 - $x1 > $y2 - $y1 } {
      puts "no M9 strap of $name runs north to south"
      exit 1
    }
  }
  dict set straps $name [lsort -real -index 0 $boxes]
}

# the pma is the instance on VDDA
set pma NULL
foreach iterm [[$block findNet VDDA] getITerms] {
  set pma [$iterm getInst]
}
if { $pma == "NULL" } {
  puts "missing the instance on VDDA"
  exit 1
}
set pma_box [$pma getBBox]
set pma_x1 [expr {[$pma_box xMin] / double($dbu)}]
set pma_x2 [expr {[$pma_box xMax] / double($dbu)}]
set pma_vdd [$pma findITerm VDD]
if { $pma_vdd == "NULL" } {
  puts "missing the VDD pin of [$pma getName]"
  exit 1
}
set bars {}
foreach geometry [$pma_vdd getGeometries] {
  lassign $geometry layer box
  lappend bars [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if { [llength $bars] == 0 } {
  puts "missing the VDD bars of [$pma getName]"
  exit 1
}
set bars [lsort -real $bars]
set middle [lindex $bars [expr {[llength $bars] / 2}]]

# Over the PMA the bumps stand in five rows at the least bump spacing, the
# middle row on the PMA's middle VDD bar: VSS, VDDA, VDD, VDDA and VSS from
# south to north, each on the straps of its net that cross the PMA, from the
# east, skipping a strap closer than the spacing to the row's last bump. The
# rows keep apart the VDD and VSS straps that run 3.2 um from each other.
set sites {}
foreach {row name} {-2 VSS -1 VDDA 0 VDD 1 VDDA 2 VSS} {
  set along [expr {$middle + $row * $spacing}]
  set count 0
  set last 1e9
  foreach strap [lreverse [dict get $straps $name]] {
    lassign $strap x1 y1 x2 y2
    set across [expr {($x1 + $x2) / 2.0}]
    if { $x2 > $pma_x1 && $x1 < $pma_x2 && $along - $pad / 2.0 >= $y1 && $along + $pad / 2.0 <= $y2
         && $last - $across >= $spacing - 1e-3 } {
      lappend sites [list $name $across $along $strap]
      set last $across
      incr count
    }
  }
  if { $count == 0 } {
    puts [format "missing a %s strap under row %d over the PMA, at y %.3f" $name $row $along]
    exit 1
  }
}
set pma_sites $sites

# VDD and VSS elsewhere take a square grid of the pitch, VSS half a pitch off
# in both directions so that the two rails' bumps alternate; a grid bump
# within the spacing of a bump over the PMA gives way to it. The rows count
# from the die's south edge, since straps broken round the PMA and the SRAMs
# start at other heights, and rows taken from each strap's own end came
# closer than the spacing.
set die_y [expr {[[$block getDieArea] yMin] / double($dbu)}]
foreach name {VDD VSS} {
  set phase [expr {$name == "VSS" ? 0.5 : 0.0}]
  set first_strap [lindex [dict get $straps $name] 0]
  set first [expr {([lindex $first_strap 0] + [lindex $first_strap 2]) / 2.0 + $phase * $pitch}]
  set last -1e9
  foreach strap [dict get $straps $name] {
    lassign $strap x1 y1 x2 y2
    set across [expr {($x1 + $x2) / 2.0}]
    if { $across < $first - 1e-3 || $across - $last < $pitch - 1e-3 } {
      continue
    }
    set last $across
    set along [expr {$die_y + (0.5 + $phase) * $pitch}]
    while { $along - $pad / 2.0 < $y1 } {
      set along [expr {$along + $pitch}]
    }
    for {} {$along + $pad / 2.0 <= $y2} {set along [expr {$along + $pitch}]} {
      set free 1
      foreach site $pma_sites {
        if { hypot($across - [lindex $site 1], $along - [lindex $site 2]) < $spacing - 1e-3 } {
          set free 0
        }
      }
      if { $free } {
        lappend sites [list $name $across $along $strap]
      }
    }
  }
}

# no two bumps closer than the spacing
for {set i 0} {$i < [llength $sites]} {incr i} {
  lassign [lindex $sites $i] name x y
  for {set j [expr {$i + 1}]} {$j < [llength $sites]} {incr j} {
    lassign [lindex $sites $j] other_name other_x other_y
    if { hypot($x - $other_x, $y - $other_y) < $spacing - 1e-3 } {
      puts [format "closer than %s um: %s (%.3f, %.3f) and %s (%.3f, %.3f)" $spacing $name $x $y $other_name $other_x $other_y]
      exit 1
    }
  }
}

# Each bump lands on its strap through a pad, which is taken as points along
# the strap at the strap's width apart over the pad's length.
foreach site $sites {
  lassign $site name x y strap
  puts [format "pad %s %.3f %.3f" $name $x $y]
  set step [expr {[lindex $strap 2] - [lindex $strap 0]}]
  for {set offset [expr {($step - $pad) / 2.0}]} {$offset < $pad / 2.0} {set offset [expr {$offset + $step}]} {
    puts [format "bump %s %.3f %.3f" $name $x [expr {$y + $offset}]]
  }
}
