foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_thread_count $::env(POWER_THREADS)

source $::env(POWER_PROJECT)/scripts/register_activity.tcl

# A cell belongs to the clock network when one of its outputs carries a clock.
proc clock_cell {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [get_property $pin clocks] != {} } {
      return 1
    }
  }
  return 0
}

set flops [dict create]
foreach inst [all_registers -cells -edge_triggered] {
  dict set flops [get_full_name $inst] 1
}

set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set ref [get_property $inst ref_name]
  if { $ref in $::env(ACTIVITY_MACROS) } {
    set group macro
  } elseif { [clock_cell $inst] } {
    set group clock
  } elseif { [dict exists $flops [get_full_name $inst]] } {
    set group register
  } else {
    set group combinational
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $ref $group {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power_table done"
