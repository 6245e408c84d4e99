set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set pma [$block findInst u_pma]
set pma_box [$pma getBBox]

# the via pdngen used between the core's M9 straps and the pma's M8 bars
set strap_via NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if { [$wire isVia] && [$wire yMin] < [$pma_box yMax] && [$wire xMin] > [$pma_box xMin] } {
      set via [$wire getBlockVia]
      if { $via != "NULL" && [[$via getTopLayer] getName] == "M9" } {
        set strap_via $via
      }
    }
  }
}
if { $strap_via == "NULL" } {
  utl::error FLW 940 "the pma's VDD bars have no M9 via"
}

# free M9 tracks over the macro, at the core straps' width and spacing, packed
# against the east side of each gap between the core's straps
set width 1600
set clearance 1600
set spans [list [list [$pma_box xMin] [$pma_box xMin]] [list [$pma_box xMax] [$pma_box xMax]]]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $m9
           && [$wire xMax] > [$pma_box xMin] && [$wire xMin] < [$pma_box xMax] } {
        lappend spans [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set spans [lsort -integer -index 0 $spans]
set tracks {}
foreach west_span [lrange $spans 0 end-1] east_span [lrange $spans 1 end] {
  set west [expr {[lindex $west_span 1] + $clearance}]
  for {set x2 [expr {[lindex $east_span 0] - $clearance}]} {$x2 - $width >= $west} {incr x2 [expr {-$width - $clearance}]} {
    lappend tracks [expr {$x2 - $width}]
  }
}
set tracks [lsort -integer -decreasing $tracks]

# VDDA takes a track from the east whenever it stands a bump spacing from its
# last strap, so that every strap can carry a bump of each VDDA row. VSS takes
# the rest, since the macro returns both its VDD and its VDDA current on VSS.
set bump_spacing 19500
if { [$pma getOrient] != "R0" } {
  utl::error FLW 942 "the pma is placed [$pma getOrient], not R0"
}
lassign [$pma getOrigin] origin_x origin_y
set last_vdda [expr {[$pma_box xMax] + $bump_spacing}]
set count [dict create VDDA 0 VSS 0]
foreach name {VDDA VSS} {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
foreach x1 $tracks {
  set center [expr {$x1 + $width / 2}]
  set name VSS
  if { $last_vdda - $center >= $bump_spacing } {
    set name VDDA
    set last_vdda $center
  }
  set swire [dict get $swires $name]
  odb::dbSBox_create $swire $m9 $x1 [$pma_box yMin] [expr {$x1 + $width}] [$pma_box yMax] STRIPE
  foreach mpin [[[$pma getMaster] findMTerm $name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      odb::dbSBox_create $swire $strap_via $center [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2}] STRIPE
    }
  }
  dict incr count $name
}
utl::info FLW 941 "M9 over the pma: [dict get $count VDDA] VDDA straps, [dict get $count VSS] VSS straps"

# the top M9 straps of each supply are its bump pins
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [$wire getTechLayer] == $m9 } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

# the grid is checked after placement (grid_check.tcl), once no cell stands off
# the rows at the core's corner
