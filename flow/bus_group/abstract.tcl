source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# write_timing_model folds the clock port's driving cell into every arc, so
# the views are written from a copy of the constraints without it
set stage $::env(ABSTRACT_STAGE)
lassign [find_sdc_file $stage.odb] design_stage sdc_file
set handle [open $sdc_file]
set constraints [read $handle]
close $handle
set handle [open $::env(RESULTS_DIR)/abstract.sdc w]
foreach line [split $constraints "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $handle $line
  }
}
close $handle
load_design $stage.odb abstract.sdc

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 930 "one corner a session, not $corner"
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef
set_clock_latency -source 0 [all_clocks]

# liberty named by the sign-off corner
set suffix [dict get {slow ss typical tt fast ff} $corner]
file mkdir $::env(VIEWS_DIR)
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$suffix.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$suffix $view

# The timer leaves out the clock tree path arcs, which the top's tree
# builder reads to clock this block's pin early by its own insertion delay.
# They are added to the clock pin from the arrivals at the registers.
if { [info commands ::clock_arrival::measure] == "" } {
  source /opt/signoff/sdc.tcl
}
lassign [::clock_arrival::measure core_clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
  dict for {scene time} $corners {
    lappend arrivals [expr {$time * 1e12}]
  }
}
if { [llength $arrivals] == 0 } {
  utl::error FLW 931 "no register arrivals of core_clk"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set arcs ""
foreach {type value} [list min_clock_tree_path $earliest max_clock_tree_path $latest] {
  append arcs [format {      timing() {
        timing_type : %s;
        timing_sense : positive_unate;
        cell_rise(scalar) {
          values("%.3f");
        }
        cell_fall(scalar) {
          values("%.3f");
        }
      }
} $type $value $value]
}
set handle [open $view]
set library [read $handle]
close $handle
set pattern {(pin\("clk"\) \{\n\s*direction : input;\n\s*clock : true;\n\s*capacitance : [0-9.]+;\n)}
if { [regsub $pattern $library "\\1$arcs" library] != 1 } {
  utl::error FLW 932 "no clock pin clk in $view"
}
set handle [open $view w]
puts -nonewline $handle $library
close $handle
utl::info FLW 933 [format "%s: clk tree path %.1f to %.1f ps over %d registers" $suffix $earliest $latest [llength $arrivals]]
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
