# whether a register's clock passes a clock gate on its way from the root
proc behind_gate { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { $inst == "NULL" } {
    utl::error FLW 960 "no instance of [get_full_name $pin] in the database"
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc corner_values { values corner } {
  if { [dict exists $values $corner] } {
    return [dict get $values $corner]
  }
  return {}
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay at the register clock pins, by the measure that the port
# budgets use, split between the registers behind a clock gate and the rest,
# the arrival at the gates' own clock pins, and the timer's own skew
proc clock_report { stage } {
  if { [info commands ::clock_arrival::measure] == "" } {
    source /opt/signoff/sdc.tcl
  }
  set path $::env(REPORTS_DIR)/${stage}_clock.rpt
  set out [open $path w]
  foreach clock [all_clocks] {
    if { [llength [get_property $clock sources]] == 0 } {
      continue
    }
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    set times {}
    set gated {}
    set free {}
    dict for {pin corners} $pins {
      set behind [behind_gate $pin]
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
        if { $behind } {
          dict lappend gated $corner [expr {$time * 1e12}]
        } else {
          dict lappend free $corner [expr {$time * 1e12}]
        }
      }
    }
    dict for {corner values} $times {
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set line [format "clock %s corner %s sinks %d insertion min %.1f mean %.1f max %.1f spread %.1f ps" \
        $name $corner [llength $values] $least [expr {[dict get $means $corner] * 1e12}] $most [expr {$most - $least}]]
      puts $out $line
      puts $line
      set gate_times {}
      foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        set found [::clock_arrival::at_vertex [lindex [[get_pins -of_objects $gate -filter "lib_pin_name == CLK"] vertices] 0] rise 1]
        if { [dict exists $found $name $corner] } {
          lappend gate_times [expr {[dict get $found $name $corner] * 1e12}]
        }
      }
      set line [format "clock %s corner %s gated %d mean %.1f, ungated %d mean %.1f, gate clock pins %d mean %.1f ps" \
        $name $corner [llength [corner_values $gated $corner]] [mean [corner_values $gated $corner]] \
        [llength [corner_values $free $corner]] [mean [corner_values $free $corner]] \
        [llength $gate_times] [mean $gate_times]]
      puts $out $line
      puts $line
    }
  }
  close $out
  report_clock_skew -setup >> $path
  report_clock_skew -hold >> $path
}
