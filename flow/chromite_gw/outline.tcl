read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(FLOW_LIB)/chromite_gw/geometry.tcl

set geometry [top_geometry]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN)
set width [dict get $geometry width]
set height [dict get $geometry height]
set out [open $::env(FLOORPLAN_AREA_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] \
  [expr {$margin_y + $height}]]
close $out
puts [format "outline %.3f x %.3f um, frame buffers in %s" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}] \
  [dict get $geometry arrangement]]

source $::env(FLOW_LIB)/common/cell_report.tcl
cell_report $::env(REPORTS_DIR)/1_synth_cells.rpt
