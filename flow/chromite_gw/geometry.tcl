proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 930 "no view of $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up { value grid } {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# The frame buffers stand either in two full-height stacks east of G3
# (stacks) or in one row of four above the pma (row). The row needs the core
# to hold the pma, its halo, a register strip and one sram in height, so it
# pays only with partitions that are tall enough; FRAME_BUFFERS picks one,
# and when it is empty the outline with the smaller core wins.
proc frame_buffer_geometry { arrangement groups_end partition_height } {
  lassign [master_size fakeram_256x128] sram_width sram_height
  lassign [master_size uplink_pma] pma_width pma_height
  set grid 0.432
  set row_height 0.27
  set halo $::env(PMA_HALO)
  set gap $::env(MACRO_GAP)
  set shared $::env(SHARED_CHANNEL)

  set height [snap_up [expr {$partition_height + $::env(SPINE_HEIGHT)}] $row_height]
  if { $arrangement == "stacks" } {
    set height [expr {max($height, [snap_up [expr {2 * $sram_height + 1.0}] $row_height])}]
    set x [snap_up [expr {$groups_end + $gap}] $grid]
    set srams [list *egress_ram0* $x 0 MY *egress_ram1* $x top MY]
    set x [snap_up [expr {$x + $sram_width + $shared}] $grid]
    lappend srams *ingress_ram0* $x 0 R0 *ingress_ram1* $x top R0
    set east [expr {$x + $sram_width + $gap + $halo + $pma_width}]
  } else {
    set floor [expr {$pma_height + $halo + $::env(REGISTER_STRIP)}]
    set height [expr {max($height, [snap_up [expr {$floor + $sram_height}] $row_height])}]
    set row_width [expr {4 * $sram_width + 2 * $shared + $gap}]
    set x [snap_up [expr {$groups_end + $::env(EAST_CHANNEL)}] $grid]
    set east [expr {max($x + $row_width, $x + $halo + $pma_width)}]
    set srams {}
    foreach {pattern orient offset} [list *egress_ram0* MY 0 *ingress_ram0* R0 [expr {$sram_width + $shared}] \
                                          *egress_ram1* MY [expr {2 * $sram_width + $shared + $gap}] \
                                          *ingress_ram1* R0 [expr {3 * $sram_width + 2 * $shared + $gap}]] {
      lappend srams $pattern [snap_up [expr {$x + $offset}] $grid] top $orient
    }
    set east [expr {max($east, [lindex $srams end-2] + $sram_width)}]
  }

  # the pma stands flush with the east edge, its pins on the M5 tracks and the rows whole sites
  set site 0.054
  set width [snap_up $east $site]
  while { abs(fmod($::env(CORE_MARGIN_X) + $width - $pma_width + 1e-7, 0.048)) > 1e-6 } {
    set width [expr {$width + $site}]
  }
  return [list arrangement $arrangement width $width height [snap_up $height $row_height] srams $srams]
}

# x offsets from the core's west edge, the core's size and the sram places
proc top_geometry { } {
  lassign [master_size bus_group] partition_width partition_height
  set grid 0.432

  set x $::env(WEST_CHANNEL)
  for {set group 0} {$group < 4} {incr group} {
    set x [snap_up $x $grid]
    dict set geometry group$group $x
    set x [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}]
  }
  set groups_end [expr {$x - $::env(PARTITION_CHANNEL)}]

  set choices $::env(FRAME_BUFFERS)
  if { $choices == "" } {
    set choices {stacks row}
  }
  set best {}
  foreach arrangement $choices {
    set option [frame_buffer_geometry $arrangement $groups_end $partition_height]
    set area [expr {[dict get $option width] * [dict get $option height]}]
    if { $best == {} || $area < $best_area } {
      set best $option
      set best_area $area
    }
  }
  dict set geometry spine_end $groups_end
  dict set geometry partition_height $partition_height
  dict set geometry partition_width $partition_width
  return [dict merge $geometry $best]
}
