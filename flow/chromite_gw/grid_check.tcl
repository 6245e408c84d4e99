source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# At the floorplan the tie cells and the other cells that synthesis left
# unplaced stand at the core's corner, off the rails, so the top's grid is
# judged here, once placement has put every cell on a row.
set out [open $::env(REPORTS_DIR)/3_6_grid.rpt w]
set failed {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [catch { check_power_grid -net $name -error_file $::env(REPORTS_DIR)/3_6_grid_$name.rpt } message] } {
    puts $out "grid $name failed: $message"
    lappend failed $name
  } else {
    puts $out "grid $name connected"
  }
}
close $out

foreach name {VDD VSS VDDA} {
  if { [[ord::get_db_block] findNet $name] == "NULL" } {
    utl::error FLW 941 "no supply net $name"
  }
}
if { $failed != {} } {
  utl::error FLW 942 "supply nets not connected after placement: $failed"
}
