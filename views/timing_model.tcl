set scene $::env(MODEL_CORNER)
if { [llength $scene] != 1 } {
  error "one corner a session, not $scene"
}

# write_timing_model folds the driving cell and the board's load into the
# arcs, so the mode's constraints are read without them
set handle [open $::env(MODEL_SDC)]
set constraints [read $handle]
close $handle
file mkdir $::env(MODEL_WORK)
set sdc $::env(MODEL_WORK)/[file rootname [file tail $::env(MODEL_LIB)]].sdc
set handle [open $sdc w]
foreach line [split $constraints "\n"] {
  if { ![regexp {^(set_driving_cell|set_load)\M} [string trim $line]] } {
    puts $handle $line
  }
}
close $handle

define_corners $scene
foreach file $::env(MODEL_LIBERTY) {
  read_liberty -corner $scene $file
}

# The partitions are read as netlists with each copy's parasitics, as in flat
# timing. Read as their Liberty view, which takes an ideal slew at its inputs
# and no wire behind its outputs, they put the shift arcs through their pins
# up to 69 ps away from flat timing.
set partition ""
if { [info exists ::env(MODEL_PARTITION)] && $::env(MODEL_PARTITION) != "" } {
  set partition $::env(MODEL_PARTITION)
  read_verilog $::env(MODEL_PARTITION_NETLIST)
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_DESIGN)

read_spef $::env(MODEL_SPEF)
if { $partition != "" } {
  set copies [get_cells -filter "ref_name == $partition" *]
  if { [llength $copies] == 0 } {
    error "no copy of $partition in $::env(MODEL_DESIGN)"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(MODEL_PARTITION_SPEF)
  }
  puts "timing_model: $partition read as netlist, [llength $copies] copies with their own parasitics"
}

read_sdc $sdc
set_propagated_clock [all_clocks]
# the model leaves the derates to its reader
unset_timing_derate
if { [info exists ::env(MODEL_HOOK)] && $::env(MODEL_HOOK) != "" } {
  source $::env(MODEL_HOOK)
}

set library [file rootname [file tail $::env(MODEL_LIB)]]
write_timing_model -scene $scene -library_name $library $::env(MODEL_LIB)

set handle [open $::env(MODEL_LIB)]
set model [read $handle]
close $handle

# A clock that leaves the block as an output (axi_clk_o) comes back as an
# arc from that pin to itself, which no timer can use. Arcs to a pin that the
# hook gave an edge in model_edges move from the clock's source to that edge.
set kept {}
set group {}
set pin ""
set dropped 0
set moved 0
foreach line [split $model "\n"] {
  if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> name] } {
    set pin $name
  }
  if { $line == "      timing() \{" } {
    set group [list $line]
    continue
  }
  if { $group == {} } {
    lappend kept $line
    continue
  }
  lappend group $line
  if { $line != "      \}" } {
    continue
  }
  set body [join $group "\n"]
  set group {}
  set related ""
  set type ""
  regexp {related_pin : "([^"]+)";} $body -> related
  regexp {timing_type : (\w+);} $body -> type
  if { $related == $pin } {
    incr dropped
    continue
  }
  if { [info exists model_edges($related)] } {
    switch -glob $type {
      setup_* { set sign 1; set tables {rise_constraint fall_constraint} }
      hold_* { set sign -1; set tables {rise_constraint fall_constraint} }
      rising_edge { set sign -1; set tables {cell_rise cell_fall} }
      default { error "$type arc of $pin to $related cannot be moved to its edge" }
    }
    set shifted {}
    set table ""
    foreach entry [split $body "\n"] {
      regexp {^        (\w+)\(} $entry -> table
      if { $table in $tables && [regexp {^(\s*values\(")([^"]*)("\);)$} $entry -> head numbers tail] } {
        set values [lmap value [split $numbers ","] { format %.5f [expr {[string trim $value] + $sign * $model_edges($related)}] }]
        set entry "$head[join $values ,]$tail"
      }
      lappend shifted $entry
    }
    set body [join $shifted "\n"]
    incr moved
  }
  lappend kept $body
}

# The netlists carry no supply ports, so the abstract's supply pins are added
# as pins without arcs before the cell closes.
if { [llength [lsearch -regexp -all $kept {^  cell ?\(}]] != 1 } {
  error "$library: one cell expected in the model"
}
set close [lindex [lsearch -exact -all $kept "  \}"] end]
set supplies {}
foreach supply $::env(MODEL_SUPPLIES) {
  lappend supplies "    pin(\"$supply\") \{" "      direction : input;" "      capacitance : 0.0000;" "    \}"
}
set kept [linsert $kept $close {*}$supplies]
set model [join $kept "\n"]

set handle [open $::env(MODEL_LIB) w]
puts -nonewline $handle $model
close $handle
puts "timing_model: $library: $dropped arcs of an output pin to itself left out, $moved moved to their edge,\
  supply pins $::env(MODEL_SUPPLIES)"
