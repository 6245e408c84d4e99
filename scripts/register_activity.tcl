# power of the level's own cells
proc cell_power {} {
  set cells 0.0
  foreach inst [sta::network_leaf_instances] {
    if { [get_property $inst ref_name] ni $::env(ACTIVITY_MACROS) } {
      set cells [expr {$cells + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
  }
  return [expr {$cells * 1e3}]
}

puts [format "power cells vectorless %.4f" [cell_power]]

# ports and macro pins of the workload trace
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_SAIF)

# The netlist renames register outputs, so read_saif finds no register. Each
# flop takes the activity of the register bit that its instance is named after,
# with the duty inverted on a QN output. The netlist joins a generate block to
# its signal with a dot where the trace has a scope.
set activity [dict create]
set stream [open $::env(ACTIVITY_NETS)]
while { [gets $stream line] >= 0 } {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $stream

# register outputs
set registers 0
set matched 0
set unmatched {}
foreach inst [all_registers -cells -edge_triggered] {
  if { [get_property $inst ref_name] in $::env(ACTIVITY_MACROS) } {
    continue
  }
  incr registers
  set name [string map {. /} [regsub {\$_[A-Za-z0-9_]+_$} [get_full_name $inst] {}]]
  if { ![dict exists $activity $name] } {
    lappend unmatched [get_full_name $inst]
    continue
  }
  lassign [dict get $activity $name] density duty
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_duty [expr {[get_property $pin lib_pin_name] == "QN" ? 1.0 - $duty : $duty}]
    sta::set_power_pin_activity $pin $density $pin_duty
  }
  incr matched
}
puts "activity registers $matched $registers"
foreach name [lrange $unmatched 0 9] {
  puts "activity unmatched $name"
}
puts [format "power cells workload %.4f" [cell_power]]

# The timer adds up the changes of every input at a gate's output, which gives
# the CRC trees over 100 changes a cycle. Every pin left to the timer is held to
# one change a cycle of the fastest clock that launches into it, at its own duty,
# as in a run without cell delays.
set fastest [sta::clock_min_period [sta::cmd_mode]]
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [sta::time_ui_sta [get_property $clock period]]
}

proc activity_cap {pin} {
  global fastest periods
  set domains {}
  foreach clock [get_property $pin clock_domains] {
    lappend domains [dict get $periods [get_name $clock]]
  }
  if { $domains == {} } {
    return [expr {1.0 / $fastest}]
  }
  return [expr {1.0 / [tcl::mathfunc::min {*}$domains]}]
}

proc pin_activity {pin} {
  set activity [get_property $pin activity]
  if { [llength $activity] != 3 || ![string is double -strict [lindex $activity 0]]
       || ![string is double -strict [lindex $activity 1]] } {
    error "unreadable activity {$activity} of [get_full_name $pin]"
  }
  return $activity
}

# Every activity is read before any is set, since each set starts the propagation again.
set pins [get_pins -hierarchical *]
set traced [dict create]
set capped {}
foreach pin $pins {
  lassign [pin_activity $pin] density duty origin
  if { $origin in {saif user} } {
    dict set traced $pin 1
  } elseif { [get_property $pin clocks] == {} } {
    set cap [activity_cap $pin]
    if { $density > $cap } {
      lappend capped [list $pin $cap $duty]
    }
  }
}
if { [dict size $traced] < $matched } {
  error "only [dict size $traced] pins read back with traced activity, under the $matched registers set"
}
foreach entry $capped {
  lassign $entry pin cap duty
  sta::set_power_pin_activity $pin $cap $duty
}
puts "activity capped [llength $capped] [llength $pins]"

# the property gives the density to six digits
set over 0
foreach pin $pins {
  lassign [pin_activity $pin] density
  if { ![dict exists $traced $pin] && [get_property $pin clocks] == {} && $density > 1.0001 * [activity_cap $pin] } {
    incr over
  }
}
if { $over > 0 } {
  error "$over pins stayed over their cap after it was set"
}
puts [format "power cells capped %.4f" [cell_power]]
report_activity_annotation
report_power
