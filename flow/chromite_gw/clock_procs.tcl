source $::env(FLOW_LIB)/common/clock_taps.tcl

# A placed clock buffer and the net it drives. The net's name differs from
# the buffer's, since a SPEF node of a net that shares an instance's name
# reads as that instance's pin, and the net is then left unannotated.
proc place_buffer { name cell x y } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
