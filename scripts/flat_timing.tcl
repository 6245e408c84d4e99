# the driver sets flat(...) for one corner and one mode
proc figure {key value} {
  puts "flat $key $value"
}

proc ui {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# flat loads of a pin's net: leaf input pins and top-level output ports, across the levels
proc load_count {pin} {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# The report is parsed line by line, and a line of another form stops the
# session, so that a changed report format cannot pass as zero drivers.
proc sort_unannotated {report file} {
  set section ""
  set drivers {}
  set partly {}
  foreach line [split [string trimright $report "\n"] "\n"] {
    if {$section eq "" && [regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)]} {
      set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partly)]} {
      set section partly
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend drivers $name
    } elseif {$section eq "partly" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partly $name
    } elseif {$section eq "partly" && [llength $partly] > 0 && [regexp {^  \S+$} $line]} {
      continue
    } else {
      error "unparsed line of report_parasitic_annotation: '$line'"
    }
  }
  if {$section ne "partly"} {
    error "report_parasitic_annotation ended in section '$section' without its partially unannotated drivers"
  }
  if {[llength $drivers] != $count(unannotated) || [llength $partly] != $count(partly)} {
    error "report_parasitic_annotation lists [llength $drivers] and [llength $partly] drivers for counts of $count(unannotated) and $count(partly)"
  }

  # kinds
  set kinds [dict create no_net 0 no_load 0 with_load 0]
  set with_load {}
  set stream [open $file w]
  foreach name $drivers {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
      set kind no_net
      set loads 0
      set net_name -
    } else {
      set loads [load_count $pin]
      set kind [expr {$loads == 0 ? "no_load" : "with_load"}]
      set net_name [get_full_name $net]
    }
    dict incr kinds $kind
    # the first five, as net and load count
    if {$kind eq "with_load" && [llength $with_load] < 10} {
      lappend with_load $net_name $loads
    }
    puts $stream "$kind $loads $name $net_name"
  }
  close $stream

  figure unannotated $count(unannotated)
  dict for {kind number} $kinds {
    figure $kind $number
  }
  figure with_load_nets [expr {[llength $with_load] ? [join $with_load] : "none"}]
  figure partly_annotated $count(partly)
}

proc worst_path {delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# liberty of the corner
foreach file $flat(liberty) {
  read_liberty $file
}
figure section liberty

# both levels, linked flat
foreach file $flat(netlists) {
  read_verilog $file
}
link_design $flat(top)
figure section link

# parasitics
foreach {path file} $flat(spef) {
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
figure parasitics $flat(parasitics)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $flat(out)/annotation.rpt w]
puts -nonewline $stream $annotation
close $stream
sort_unannotated $annotation $flat(out)/unannotated.rpt
figure section parasitics

# the annotation cases stop here
if {$flat(last_section) eq "parasitics"} {
  return
}

# constraints of the mode
read_sdc $flat(sdc)
# the partitions' SRAMs also have a typical view only, and the top's constraints cannot name them
# without a match-nothing warning in the top's own run
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
# before the tree is built the clock nets are single unbuffered nets, so clocks are ideal, as in the flow
if {$flat(ideal_clocks)} {
  unset_propagated_clock [all_clocks]
}
figure clocks [expr {$flat(ideal_clocks) ? "ideal" : "propagated"}]
figure section constraints

# a level alone is read for its clock tree only
if {$flat(timing)} {
  # whole design
  figure setup_wns [ui [sta::worst_slack_cmd max]]
  figure setup_tns [ui [sta::total_negative_slack_cmd max]]
  figure hold_wns [ui [sta::worst_slack_cmd min]]
  figure hold_tns [ui [sta::total_negative_slack_cmd min]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $flat(out)/setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $flat(out)/hold.rpt
  report_check_types -violators -max_delay -min_delay -recovery -removal > $flat(out)/violators.rpt
  figure section slack

  # pma pins
  set tx_pins [get_pins u_pma/tx_data*]
  set rx_pins [get_pins u_pma/rx_data*]
  figure pma_tx_pins [llength $tx_pins]
  figure pma_rx_pins [llength $rx_pins]
  foreach {key delay option pins} [list tx_setup max -to $tx_pins tx_hold min -to $tx_pins \
                                        rx_setup max -from $rx_pins rx_hold min -from $rx_pins] {
    set slack [worst_path $delay $option $pins]
    figure pma_$key [expr {$slack eq "" ? "none" : [ui $slack]}]
  }
  report_checks -to $tx_pins -path_delay min_max -format full_clock_expanded -digits 1 > $flat(out)/pma_tx.rpt
  report_checks -from $rx_pins -path_delay min_max -format full_clock_expanded -digits 1 > $flat(out)/pma_rx.rpt
  figure section pma
}

# clock tree pins
set clock_pins 0
set clock_over 0
set worst(tree) {0 none}
set worst(register) {0 none}
set over_stream [open $flat(out)/clock_slew_over.rpt w]
# the clock input ports too, which carry the constraints' driving cell
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port] && [lsearch -exact $clock_ports $source] < 0} {
      lappend clock_ports $source
    }
  }
}
foreach pin [concat $clock_ports [get_pins -hierarchical *]] {
  if {[lsearch -exact $clock_ports $pin] < 0
      && ([get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0)} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  set kind [expr {[get_property $pin is_register_clock] ? "register" : "tree"}]
  if {$slew > [lindex $worst($kind) 0]} {
    set worst($kind) [list $slew [get_full_name $pin]]
  }
  if {$slew > $flat(clock_slew_limit)} {
    incr clock_over
    puts $over_stream [format "%.1f %s %s" $slew $kind [get_full_name $pin]]
  }
}
close $over_stream
figure clock_pins $clock_pins
figure clock_slew [format %.1f [lindex $worst(tree) 0]]
figure clock_slew_pin [lindex $worst(tree) 1]
figure register_clock_slew [format %.1f [lindex $worst(register) 0]]
figure register_clock_slew_pin [lindex $worst(register) 1]
figure clock_slew_over $clock_over
figure section clocks
