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

source $::env(IR_PROJECT)/scripts/register_activity.tcl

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
