foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(IR_PROJECT)/flow/common/setup.tcl
source $::env(IR_PROJECT)/flow/chromite_gw/pre_final_report.tcl
read_spef $::env(IR_SPEF)
set_thread_count $::env(IR_THREADS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(IR_OUT)
set volts $::env(IR_VOLTS)

# loads: cells and macros with signal pins
set loads [open $out/loads.txt w]
foreach inst [$block getInsts] {
  foreach term [[$inst getMaster] getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      puts $loads [$inst getName]
      break
    }
  }
}
close $loads

# Each bump site feeds a square of its strap's width, the strap under the point,
# which must be on the net's highest layer, since psm takes sources only there.
proc write_sources {net_name sites file voltage} {
  global block dbu
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name"
  }
  set top_level 0
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      lappend wires [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set stream [open $file w]
  foreach site $sites {
    lassign $site layer_name x y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if { $layer == "NULL" || [$layer getRoutingLevel] != $top_level } {
      error "$net_name site ($x, $y) is on $layer_name, not on the net's highest layer"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach wire $wires {
      lassign $wire on x1 y1 x2 y2
      if { $on == $layer_name && $x1 <= $px && $px <= $x2 && $y1 <= $py && $py <= $y2 } {
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        break
      }
    }
    if { $width == 0 } {
      error "$net_name site ($x, $y) lies on no $layer_name wire of the net"
    }
    puts $stream [format "%.4f,%.4f,%.4f,%s" $x $y [expr {double($width) / $dbu}] $voltage]
  }
  close $stream
  puts "sources $net_name [llength $sites]"
}

set sites [dict create]
set stream [open $::env(IR_SITES)]
while { [gets $stream line] >= 0 } {
  lassign $line net layer x y
  dict lappend sites $net [list $layer $x $y]
}
close $stream

# power of the top's own cells
proc cell_power {} {
  set cells 0.0
  foreach inst [sta::network_leaf_instances] {
    if { ![dict exists $::env(IR_MACRO_MW) [get_property $inst ref_name]] } {
      set cells [expr {$cells + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
  }
  return [expr {$cells * 1e3}]
}

puts [format "power cells vectorless %.4f" [cell_power]]

# ports and macro pins of the workload trace
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)

# The netlist renames register outputs, so read_saif finds no register. Each
# flop takes the activity of the register bit that its instance is named after,
# with the duty inverted on a QN output. The netlist joins a generate block to
# its signal with a dot where the trace has a scope.
set activity [dict create]
set stream [open $::env(IR_NETS)]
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
  if { [dict exists $::env(IR_MACRO_MW) [get_property $inst ref_name]] } {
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

# macros and partitions at their own figures, less what Liberty gives them
proc set_macro_power {net} {
  foreach {ref figures} $::env(IR_MACRO_MW) {
    set target [dict get $figures $net]
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $ref"] {
      set liberty [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
      set added [expr {max(0.0, $target - $liberty)}]
      set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$added * 1e-3}]
      puts [format "power macro %s %s %s %.4f %.4f" $net [get_full_name $inst] $ref $liberty $added]
    }
  }
}

foreach net {VDD VDDA} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS VDDA} {
  set voltage [expr {$net == "VSS" ? 0 : $volts}]
  write_sources $net [dict get $sites $net] $out/$net.vsrc $voltage
  set_macro_power $net
  puts "analysis $net"
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors
}
puts "ir_drop done"
