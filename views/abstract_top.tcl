read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# every supply is a pin of the abstract on each M9 strap that carries its bumps
set block [ord::get_db_block]
set handle [open $::env(ABSTRACT_LEF)]
set lef [read $handle]
close $handle
foreach {name use} {VDD POWER VSS GROUND VDDA POWER} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 980 "the database has no $name pin"
  }
  set straps 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M9" } {
        incr straps
      }
    }
  }
  if { ![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> body] } {
    utl::error FLW 981 "the abstract has no pin $name"
  }
  if { ![string match "*USE $use ;*" $body] } {
    utl::error FLW 982 "pin $name of the abstract is not USE $use"
  }
  set rectangles [regexp -all {LAYER M9 ;\s+RECT} $body]
  if { $straps == 0 || $rectangles != $straps } {
    utl::error FLW 983 "pin $name has $rectangles M9 shapes in the abstract and $straps in the database"
  }
  utl::info FLW 984 "$name: $rectangles M9 straps, USE $use"
}
