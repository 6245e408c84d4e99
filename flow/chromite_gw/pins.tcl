source $::env(FLOW_LIB)/common/pins.tcl
source $::env(FLOW_LIB)/chromite_gw/geometry.tcl

set core [ord::get_db_core]
set dbu [[ord::get_db_block] getDefUnits]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set die [[ord::get_db_block] getDieArea]
set geometry [top_geometry]
set partition_width [dict get $geometry partition_width]

# can and lin pins above their group
for {set group 0} {$group < 4} {incr group} {
  set names {}
  foreach base {can_tx can_rx} {
    for {set bus [expr {4 * $group}]} {$bus < 4 * $group + 4} {incr bus} {
      lappend names "$base\[$bus\]"
    }
  }
  foreach base {lin_tx lin_rx} {
    for {set bus [expr {2 * $group}]} {$bus < 2 * $group + 2} {incr bus} {
      lappend names "$base\[$bus\]"
    }
  }
  set start [expr {$core_lx + [dict get $geometry group$group]}]
  place_edge_pins $names north M5 $start [expr {$start + $partition_width}]
}

# uplink lanes under the pma
set pma_width [lindex [master_size uplink_pma] 0]
place_edge_pins [ports_matching {pma_tx* pma_rx*}] south M5 [expr {$core_ux - $pma_width}] $core_ux

# fabric side on the west edge
set axi [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* s_axi_aresetn}]
set test [ports_matching {irq axi_clk_o rst_n scan_clk scan_mode scan_en scan_in* scan_out*}]
set west [concat $axi $test]
if { $::env(WEST_PINS) == "spine" } {
  # Every wire of these pins runs east along the spine, so they stand beside
  # it and the west channel can go. They share M4 and M6 in proportion to
  # the pins that each layer takes at two tracks a pin, the bus first.
  set spine_low [expr {double([$core yMin]) / $dbu + [dict get $geometry partition_height]}]
  set spine_high [expr {double([$core yMax]) / $dbu}]
  set capacity {}
  foreach layer {M4 M6} {
    lappend capacity [expr {1.0 / [[[ord::get_db_tech] findLayer $layer] getPitch]}]
  }
  set on_m4 [expr {int(floor([llength $west] * [lindex $capacity 0] / ([lindex $capacity 0] + [lindex $capacity 1])))}]
  place_edge_pins [lrange $west 0 [expr {$on_m4 - 1}]] west M4 $spine_low $spine_high
  place_edge_pins [lrange $west $on_m4 end] west M6 $spine_low $spine_high
} else {
  place_edge_pins $west west M4 [expr {double([$die yMin]) / $dbu + 1.0}] [expr {double([$die yMax]) / $dbu - 1.0}]
}

set all_ports [ports_matching {*}]
set placed [concat $west [ports_matching {can_* lin_* pma_*}]]
if { [llength $placed] != [llength $all_ports] } {
  utl::error FLW 934 "ports without a place: [lmap name $all_ports { expr { $name in $placed ? [continue] : $name } }]"
}
