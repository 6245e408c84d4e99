# One step a session (ECO_STEP) at one corner and in one mode, since with
# several corners loaded the timer mixes their clock latencies. Each step
# reads parasitics extracted afresh from the database; nets that an earlier
# step changed have no wires until the route step and count with estimates
# from their pins' placement (annotate_unrouted).
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 960 "the ECO wants one corner a session, not $::env(CORNERS)"
}
set input [dict get {clock 5_3_fillcell.odb hold 5_4_eco.odb shift_hold 5_4_eco.odb route 5_4_eco.odb swap 5_4_eco_routed.odb
  twin 5_4_eco_routed.odb shift_twin 5_4_eco_routed.odb twin_check 5_4_eco_routed.odb touchup_clock 5_4_eco_routed.odb
  touchup_hold 5_4_eco_touchup.odb touchup_shift 5_4_eco_touchup.odb touchup_check 5_4_eco_touchup.odb touchup_route 5_4_eco_touchup.odb} $step]
set ::clock_tree_built 1

# The kit's clock gates pass the clock only "when (ENA) + (!ENA * SE)", and
# the timer takes no edge through a gate whose enable is held by case
# analysis, which leaves the divided clock's registers untimed in shift. The
# shift sessions read copies of the sequential libraries without that term.
proc gate_passing_libraries { key } {
  set folder $::env(OBJECTS_DIR)/eco_libraries
  file mkdir $folder
  set files {}
  foreach file $::env($key) {
    if { ![string match *_SEQ_* [file tail $file]] } {
      lappend files $file
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0 } {
      utl::error FLW 955 "no clock gate condition in $file"
    }
    set copy $folder/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend files $copy
  }
  set ::env($key) $files
}

# Each session takes the sign-off's constraints of its mode. They pick the
# register nearest the mean clock arrival as the reference of every port
# delay, so they are read only once the wires are extracted: read before, they
# chose other registers and the ECO's slack differed from the sign-off's.
if { $step in {shift_hold shift_twin touchup_shift} } {
  gate_passing_libraries [string toupper $::env(CORNERS)]_LIB_FILES
  set constraints $::env(PROJECT)/constraints/chromite_gw_shift.sdc
} else {
  set constraints $::env(PROJECT)/constraints/chromite_gw_func.sdc
}
load_design $input 5_4_eco_empty.sdc
source $::env(FLOW_LIB)/common/setup.tcl
source $::env(FLOW_LIB)/chromite_gw/legalize.tcl
source $::env(FLOW_LIB)/common/clock_taps.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Extraction drops the router's patches from the database in memory, and a
# database written after it lacks them, so kept wires no longer connect. The
# wires are extracted in a session of their own (ECO_EXTRACT), and the step's
# session reads its parasitics without touching the wires.
set spef $::env(RESULTS_DIR)/5_4_eco_$step.spef
if { [info exists ::env(ECO_EXTRACT)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
# Nets that an earlier step changed have no wires until the route step. Read
# with their pin loads alone, they set the registers below a changed clock
# net early in the hold steps: on the release 1.1 layout scan_in[0]'s path
# to u_clk_rst/reset_stage2[0], clocked below a split leaf net, read +16 ps
# of shift hold at FF after the shift_hold step and -25 ps once routed. So
# each such net gets a pi model and an Elmore delay for each load from its
# pins' placement: half-perimeter length, and M4's figures from the
# platform's layer table for a clock net (the trunks and tree run on M4 and
# M5), its signal figures for the rest. On that layout, with the spine
# trunk's net into core_clock_spine_wire_2 (101 um) left without its wire,
# the next repeater's input read 22 ps early at SS so estimated and 49 ps
# early on pin loads alone.
proc annotate_unrouted {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # kohm and fF a um, the platform's set_layer_rc M4 and set_wire_rc -signal
  set figures {CLOCK {0.0203083 0.189434} SIGNAL {0.0323151 0.173323}}
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] != "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
        continue
      }
      lassign [center [[$iterm getInst] getBBox]] x y
      set pin [sta::find_pin [$iterm getName]]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 989 "no timing pin for [$iterm getName] on [$net getName]"
      }
      if { [$iterm isOutputSignal] } {
        set driver [list $pin $x $y]
      } elseif { [$iterm isInputSignal] } {
        lappend loads [list $pin $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [center [$bterm getBBox]] x y
      set pin [sta::find_pin [$bterm getName]]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 989 "no timing pin for port [$bterm getName]"
      }
      if { [$bterm getIoType] == "INPUT" } {
        set driver [list $pin $x $y]
      } else {
        lappend loads [list $pin $x $y]
      }
    }
    if { $driver == {} || [llength $loads] == 0 } {
      continue
    }
    lassign $driver driver_pin driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [dict get $figures [expr {[$net getSigType] == "CLOCK" ? "CLOCK" : "SIGNAL"}]] r c
    set wire_c [expr {max($length * $c, 1e-6)}]
    set wire_r [expr {max($length * $r, 1e-6)}]
    # a uniform line's pi model: C/6 at the driver, 12R/25, 5C/6 beyond
    sta::set_pi_model $driver_pin [expr {$wire_c / 6.0}] [expr {$wire_r * 12.0 / 25.0}] [expr {$wire_c * 5.0 / 6.0}]
    foreach load $loads {
      lassign $load load_pin load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      # kohm x fF = ps
      sta::set_elmore $driver_pin $load_pin [expr {max($distance * $r * $distance * $c / 2.0, 1e-6)}]
    }
    incr count
  }
  return $count
}

if { $step ni {route touchup_route} } {
  read_spef $spef
  utl::info FLW 988 "[annotate_unrouted] nets without wires take estimated parasitics"
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# A hold uncertainty on clock pins replaces the clock's uncertainty there
# for setup too, which then counts as 0: the release 1.1 layout's ECO read
# the CAN and LIN input paths 37 ps better at SS than the sign-off did
# (+30.3 against -6.7 ps on can_rx[10]), and kept hold buffers and slower
# twins on them that the sign-off's setup did not allow. So each such pin
# takes the constraints' setup uncertainty again.
proc pin_hold_uncertainty { hold pins } {
  set handle [open $::constraints]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]$} $text -> setup] } {
    utl::error FLW 985 "no setup uncertainty for all clocks in $::constraints"
  }
  set_clock_uncertainty -setup $setup $pins
  set_clock_uncertainty -hold $hold $pins
}

# The partitions' Liberty gives each output its clock-to-output from the
# partition's own run. Flat timing across both levels (layout of ed09295,
# FF) reads u_group0's dn_ready 7.7 ps earlier than that view does (475.3
# against 483.0 ps). The top's sign-off, which reads the view, gave that
# path +6.5 ps of hold and flat timing -0.2 ps. The timer applies no derate
# to a view's arcs, so every ECO session gives the registers that a
# partition's output reaches 16.3 ps of hold uncertainty on their clock
# pins in place of the clock's 8: hold repair and the slower twins then keep
# 8.3 ps more on those paths (4% of the view's 207.3 ps). Setup is
# untouched.
set partition_outputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "bus_group" } {
    foreach pin [get_pins "[$inst getName]/*"] {
      if { [get_property $pin direction] == "output" } {
        lappend partition_outputs $pin
      }
    }
  }
}
set capture_names {}
foreach end [find_timing_paths -path_delay min -through $partition_outputs -group_path_count 5000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend capture_names [get_full_name [[lindex [[$end path] pins] 0] instance]]
}
set partition_captures {}
foreach name [lsort -unique $capture_names] {
  set clock_pin [sta::find_pin "$name/CLK"]
  if { $clock_pin != "NULL" && $clock_pin != "" } {
    lappend partition_captures $clock_pin
  }
}
if { [llength $partition_outputs] == 0 || [llength $partition_captures] == 0 } {
  utl::error FLW 944 "no registers found behind the partitions' outputs"
}
pin_hold_uncertainty 16.3 $partition_captures
utl::info FLW 945 "[llength $partition_captures] registers behind [llength $partition_outputs] partition outputs take 16.3 ps of hold uncertainty"

# The CAN and LIN input registers take their pins' long wires down from the
# north edge, which the route step lays anew. On the release 1.1 layout
# can_rx[5]'s path lost 30 ps of hold at FF in shift between the hold step
# and the sign-off, so their clock pins take 38 ps of hold uncertainty in
# these sessions.
# clock pins of the registers that the given input ports reach
proc port_captures { ports } {
  set captures {}
  foreach port [get_ports $ports] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set clock_pin [sta::find_pin "[get_full_name [$pin instance]]/CLK"]
      if { $clock_pin != "NULL" && $clock_pin != "" } {
        lappend captures $clock_pin
      }
    }
  }
  return $captures
}
set input_captures [port_captures {can_rx[*] lin_rx[*]}]
if { [llength $input_captures] == 0 } {
  utl::error FLW 979 "no registers found behind the CAN and LIN inputs"
}
# The touchup steps read the final wires, and these allowances for the
# route step's loss go, as do those of the scan inputs and the chain steps
# from the rx tree below.
set routed_wires [string match touchup* $step]
if { !$routed_wires } {
  pin_hold_uncertainty 38.0 $input_captures
  utl::info FLW 980 "[llength $input_captures] registers behind the CAN and LIN inputs take 38 ps of hold uncertainty"
}

# The registers that take scan_in at the top (scan_in[0] to [3]; the other
# inputs end at the partitions' pins) take 38 ps of hold uncertainty in the
# shift sessions too. With the wires estimated and the scan clock's port
# buffer in place, but without this, scan_in[0]'s path to
# u_clk_rst/reset_stage2[0] read +16 ps of shift hold at FF after the
# shift_hold step and -0.3 ps in the sign-off, its four hold buffers already
# at RVT, and the capture register's own slower twin gained 0.24 ps. In func
# the same paths had 65.9 to 269.7 ps of setup at SS, and scan_in[2] and
# [3], with the least, 150 ps of shift hold or more.
if { $step in {shift_hold shift_twin} } {
  set scan_captures [port_captures {scan_in[*]}]
  if { [llength $scan_captures] == 0 } {
    utl::error FLW 986 "no registers found behind the scan inputs"
  }
  pin_hold_uncertainty 38.0 $scan_captures
  utl::info FLW 987 "[llength $scan_captures] registers behind the scan inputs take 38 ps of hold uncertainty"
}

# registers below the rx clock mux, through buffers and clock gates
proc rx_tree_registers {} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_clk_rst/u_rx_clock_mux/u_cell] findITerm Y] getNet]]
  set registers {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* $master] } {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Chain steps from a register on the short rx tree to one on the core tree
# take some 420 ps of hold buffers in shift. On the layout of commit e86cdc7
# three of them read -0.6 ps in the shift_twin session and -15.4 ps at FF
# in the sign-off, so their capture registers take 38 ps of hold
# uncertainty in the shift sessions, as the scan inputs' do.
if { $step in {shift_hold shift_twin} } {
  set rx_registers [rx_tree_registers]
  # the database escapes the brackets in names that the timer gives plain
  set rx_names [lmap inst $rx_registers { string map {\\ ""} [$inst getName] }]
  set chain_captures {}
  foreach inst $rx_registers {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach pin [get_fanout -from [sta::find_pin [$iterm getName]] -endpoints_only -flat] {
        set capture [get_full_name [$pin instance]]
        if { [get_property $pin lib_pin_name] == "SI" && $capture ni $rx_names } {
          lappend chain_captures [sta::find_pin "$capture/CLK"]
        }
      }
    }
  }
  if { [llength $rx_registers] == 0 || [llength $chain_captures] == 0 } {
    utl::error FLW 921 "no chain step found from the rx tree to the core tree"
  }
  pin_hold_uncertainty 38.0 [lsort -unique $chain_captures]
  utl::info FLW 922 "[llength [lsort -unique $chain_captures]] chain steps from [llength $rx_registers] rx tree registers take 38 ps of hold uncertainty"
}

# In shift the forwarded clock at axi_clk_o is held, for hold, to the mean
# arrival of scan_clk at the registers, and the hold repair leaves a port
# that a clock drives alone. The divided clock's gate stands on the spine's
# gated branch, which the tree sets ahead of the registers, and on the
# layout of commit b5f443f the port read -15.0 ps at SS in the sign-off. The
# port's buffer takes BUFx2 cells ahead of it until the port meets the
# margin.
proc forwarded_clock_hold { margin } {
  set block [ord::get_db_block]
  set buffer [[[$block findBTerm axi_clk_o] getNet] getFirstOutput]
  set head [[$buffer getInst] findITerm A]
  lassign [center [[$buffer getInst] getBBox]] x y
  set added 0
  set index 0
  while { 1 } {
    set slack [expr {[[lindex [find_timing_paths -to [get_ports axi_clk_o] -path_delay min] 0] slack] * 1e12}]
    if { $slack >= $margin || $added == 8 } {
      break
    }
    incr index
    while { [$block findInst axi_clk_o_delay_$index] != "NULL" } {
      incr index
    }
    set inst [place_buffer axi_clk_o_delay_$index BUFx2_ASAP7_75t_L $x [expr {$y + 0.27 * $index}]]
    set root [$head getNet]
    $head disconnect
    $head connect [[$inst findITerm Y] getNet]
    set head [$inst findITerm A]
    $head connect $root
    incr added
    annotate_unrouted
  }
  utl::info FLW 917 [format "axi_clk_o: %d delay buffers added, hold %.1f ps" $added $slack]
}

proc figures { stage } {
  set scene $::env(CORNERS)
  utl::info FLW 961 [format "%s, %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance misses" $stage $scene \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# what each instance is and where it stands, and each net's pins, so that the
# route step knows which nets changed
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

proc record_changes { before } {
  set after [snapshot]
  set nets {}
  dict for {name pins} [dict get $after net] {
    if { ![dict exists $before net $name] || [dict get $before net $name] != $pins } {
      dict set nets $name 1
    }
  }
  set block [ord::get_db_block]
  set count 0
  dict for {name form} [dict get $after inst] {
    if { [dict exists $before inst $name] && [dict get $before inst $name] == $form } {
      continue
    }
    # a Vt twin in the same place keeps its footprint, pins and wires
    if { [dict exists $before inst $name] } {
      lassign [dict get $before inst $name] old_master old_location old_orient
      lassign $form new_master new_location new_orient
      if { $old_location == $new_location && $old_orient == $new_orient
           && [regsub {_(R|L|SL)$} $old_master {}] == [regsub {_(R|L|SL)$} $new_master {}] } {
        continue
      }
    }
    incr count
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  utl::info FLW 962 "$::step: $count instances new, moved or resized, [dict size $nets] nets changed"

  # a changed net keeps its old wire, which would count in the next step's
  # extraction, so it goes until the route step
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Only new, moved and resized cells are legalized; the rest stay where
# routing left them.
proc legalize { before } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] == [[$inst getMaster] getName]
         && [lindex [dict get $before inst $name] 1] == [$inst getLocation] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The CAN and LIN inputs need their hold buffers in shift at FF and their
# setup in func at SS, and the capture registers sit on the spine, whose
# wires make them early at SS and late at FF against the mean. On the
# layout of commit e86cdc7 can_rx[7] took six HB4xp67 in the shift_hold
# step and missed setup by 4.7 ps at SS in the sign-off, where its shift
# hold stood at +47.0 ps. So the func session at the slow corner records
# each input's setup slack, and the shift session at the fast corner takes
# back its own new buffers on an input whose buffers, at 2.5 times their
# delay at FF, exceed that slack less the margin. A buffer goes only while
# the path keeps its hold above the input's extra hold uncertainty less the
# flow's hold margin, so the estimate keeps 16 ps over the clock's own.
proc input_setup_file {} {
  return $::env(RESULTS_DIR)/5_4_eco_input_setup.txt
}

proc record_input_setup {} {
  set handle [open [input_setup_file] w]
  foreach port [get_ports {can_rx[*] lin_rx[*]}] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if { $path == "" } {
      utl::error FLW 923 "no setup path from [get_full_name $port]"
    }
    puts $handle [list [get_full_name $port] [expr {[$path slack] * 1e12}]]
  }
  close $handle
}

proc hold_cells {} {
  set names {}
  foreach size {1 2 3 4} {
    foreach vt {L R} {
      lappend names HB${size}xp67_ASAP7_75t_$vt
    }
  }
  return [get_lib_cells $names]
}

# a buffer's loads go back to its input net
proc remove_buffer_inst { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  foreach bterm [$output_net getBTerms] {
    $bterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc trim_input_buffers { before margin hold_floor } {
  set handle [open [input_setup_file]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set block [ord::get_db_block]
  set removed 0
  foreach line $lines {
    lassign $line name setup
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay min] 0]
    if { $path == "" } {
      utl::error FLW 924 "no hold path from $name"
    }
    set hold [expr {[$path slack] * 1e12}]
    # this session's own buffers on the path, with their delay at this corner
    set buffers {}
    set slow_delay 0.0
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst == "NULL" || [dict exists $before inst [$inst getName]]
           || ![string match HB* [[$inst getMaster] getName]] || [get_property $pin direction] != "output" } {
        continue
      }
      set input [get_pins -of_objects [$pin instance] -filter "direction == input"]
      set delay [expr {[sta::time_ui_sta [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]] * 1e12}]
      lappend buffers [list $inst $delay]
      set slow_delay [expr {$slow_delay + 2.5 * $delay}]
    }
    foreach item [lsort -real -decreasing -index 1 $buffers] {
      lassign $item inst delay
      if { $slow_delay <= $setup - $margin || $hold - $delay < $hold_floor } {
        continue
      }
      remove_buffer_inst $inst
      set hold [expr {$hold - $delay}]
      set slow_delay [expr {$slow_delay - 2.5 * $delay}]
      incr removed
    }
  }
  utl::info FLW 925 "$removed hold buffers taken back from the CAN and LIN inputs for their setup"
}

# Cells on setup paths below the margin, and drivers of pins over the slew
# limit, take their faster twin (RVT to LVT, LVT to SLVT), which has the same
# footprint and pins, so no wire moves. The repairer's own moves resize as
# well, even with its footprint option, and left two nets open. Cells of the
# clock tree keep theirs, since a swap there moves every arrival below it.
proc faster_master { inst } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt] || [drives_clock $inst] } {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[expr {$vt == "R" ? "L" : "SL"}]]
}

proc faster_twin { inst } {
  set twin [faster_master $inst]
  if { $twin == "NULL" } {
    return ""
  }
  $inst swapMaster $twin
  return [list [$inst getName] [$twin getName]]
}

# worst hold slack through an instance's outputs at this corner, in ps
proc hold_through { inst } {
  set cell [get_cells -quiet [$inst getName]]
  if { [llength $cell] != 1 } {
    utl::error FLW 952 "no timing instance for [$inst getName]"
  }
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# A swap that takes a path's hold below the margin, or lower where it was
# already below, is taken back. After the full reroute hold read 28 ps
# lower, and unguarded swaps then took it from -12.1 to -39.2 ps.
proc guarded_twin { inst hold_margin } {
  if { [faster_master $inst] == "NULL" } {
    return ""
  }
  set master [$inst getMaster]
  set before [hold_through $inst]
  set swap [faster_twin $inst]
  if { $swap == "" } {
    return ""
  }
  set after [hold_through $inst]
  if { $after < $before && $after < $hold_margin } {
    $inst swapMaster $master
    incr ::swaps_held_back
    return ""
  }
  return $swap
}

proc vt_swaps { margin hold_margin } {
  set ::swaps_held_back 0
  set swaps {}
  for { set round 0 } { $round < 10 } { incr round } {
    set count [llength $swaps]
    # the paths are read whole before any swap, since a timing update
    # leaves the path objects stale
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { $inst != "NULL" && $inst ni $cells } {
          lappend cells $inst
        }
      }
    }
    foreach inst $cells {
      lappend swaps {*}[guarded_twin $inst $hold_margin]
    }
    foreach pin [slew_violators] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm == "NULL" ? [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] : [$iterm getNet]}]
      set driver [$net getFirstOutput]
      if { $driver != "NULL" } {
        lappend swaps {*}[guarded_twin [$driver getInst] $hold_margin]
      }
    }
    if { [llength $swaps] == $count } {
      break
    }
  }
  utl::info FLW 958 "[expr {[llength $swaps] / 2}] threshold voltage swaps, $::swaps_held_back taken back for hold"
  return $swaps
}

# worst setup slack through an instance's outputs at this corner, in ps
proc setup_through { inst } {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" && [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return 1
    }
  }
  return 0
}

# Hold misses that the reroute and the swaps left are mended by the slower
# twin of a cell on the path (SLVT to LVT, LVT to RVT), which keeps every
# footprint and wire. A swap stays only where it raises the endpoint's hold
# and leaves the cell's setup slack above the guard at this corner.
#
# The endpoints under the target come with the cells of their worst path
# from the capture back to the launch. A path's pins run from the endpoint
# back through the launch register to the clock's source. Up to ed09295 the
# endpoint was taken from the wrong end of that list, which named the
# clock's source: a swap then stayed only if it raised the worst hold of the
# whole block. The paths are read whole before any other timing query, since
# a query can free them.
proc slower_twins { target setup_guard } {
  set db [ord::get_db]
  set swaps {}
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $target] {
    set pins [[$end path] pins]
    set capture [sta::sta_to_db_inst [[lindex $pins 0] instance]]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst != "NULL" && $inst != $capture && $inst ni $cells } {
        lappend cells $inst
      }
    }
    lappend ends [list [get_full_name [lindex $pins 0]] $cells]
  }
  utl::info FLW 943 "[llength $ends] hold endpoints under [format %.1f $target] ps"
  foreach item $ends {
    lassign $item name cells
    set endpoint [sta::find_pin $name]
    foreach inst $cells {
      if { [drives_clock $inst] } {
        continue
      }
      set hold [get_property $endpoint slack_min]
      if { $hold >= $target } {
        break
      }
      set master [$inst getMaster]
      if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt] } {
        continue
      }
      set twin [$db findMaster $stem[expr {$vt == "SL" ? "L" : "R"}]]
      if { $twin == "NULL" } {
        continue
      }
      $inst swapMaster $twin
      if { [get_property $endpoint slack_min] <= $hold || [setup_through $inst] < $setup_guard } {
        $inst swapMaster $master
        continue
      }
      lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
    }
  }
  utl::info FLW 951 "[llength $swaps] slower twins for hold"
  return $swaps
}

# pins over their slew limit at this corner, from the timer's report
proc slew_violators {} {
  set path $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $path
  set handle [open $path]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 956 "slew report names an unknown pin: $name"
      }
      lappend found $pin
    }
  }
  close $handle
  return $found
}

# The placer put the input buffers of the west pins by their loads in the
# spine, up to 150 um from the pin, so the pin's own wire misses the slew
# limit. Each input buffer with a slew miss at its input moves beside its pin
# as a BUFx4, which drives the wire to the spine.
proc pin_buffers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getIoType] != "INPUT" } {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    set inst [$iterm getInst]
    if { [llength $bterms] != 1 || [[lindex $bterms 0] getIoType] != "INPUT"
         || [llength [[$iterm getNet] getITerms]] != 1 || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set box [[lindex $bterms 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    incr moved
  }
  utl::info FLW 954 "$moved input buffers moved beside their pins"
}

# A net over the slew limit on its routed wire has its loads split in two
# halves by position, each half behind a buffer at its centre; a net with a
# single load gets a buffer halfway to it. Two nets among the SRAM stacks and
# in the RX gearbox, buffered on placement estimates, routed round the SRAMs
# at about twice the estimated length.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set nets {}
  foreach pin [slew_violators] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net getSigType] == "SIGNAL" && [$net getFirstOutput] != "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    if { [llength $loads] > 1 } {
      set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    } else {
      set groups [list $loads]
    }
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 1] / [llength $group]}]
        set y [expr {$y + [lindex $load 2] / [llength $group]}]
      }
      if { [llength $loads] == 1 } {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      incr count
      set cell [expr {[llength $group] > 16 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_split_$count]
      set out [odb::dbNet_create $block eco_split_${count}_net]
      [$buffer findITerm Y] connect $out
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 953 "$count buffers on [dict size $nets] nets over the slew limit"
}

proc router_markers {} {
  set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  utl::info FLW 957 "$count router markers"
  return $count
}

# global and detailed routing of every net without a wire, with the router's
# settings as the flow's own detailed routing step gives them
proc route_changes { { rip_ups 0 } } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 30 -allow_congestion
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1] $arguments]
  set_propagated_clock [all_clocks]
  # The router can stop at a pin of an untouched net that a new cell beside
  # it leaves without an access point over the net's old wire (DRT-1231);
  # that net's wire goes too, and the router starts again.
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$arguments } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> name] } {
      utl::error FLW 913 "detailed routing stopped: $message"
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL" } {
      utl::error FLW 912 "detailed routing stopped at $name, whose net has no wire to take off: $message"
    }
    utl::info FLW 911 "the wire of [[$iterm getNet] getName] goes, for $name"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  # Around the routed nets the router can stall on a few violations (a
  # resized clock driver's net stayed at 10 shorts on M4 along the spine's
  # north edge for 60 iterations), so every net that a violation names
  # loses its wire and all are routed again together.
  if { [router_markers] > 0 && $rip_ups > 0 } {
    set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set count 0
    foreach item $names {
      set net [[ord::get_db_block] findNet [string range $item 4 end]]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::info FLW 910 "$count nets that the violations name lose their wires"
    route_changes [expr {$rip_ups - 1}]
    return
  }
  if { [router_markers] > 0 } {
    utl::error FLW 915 "the detailed router left violations in the $::step step"
  }
  if { [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set rounds 0
    while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$arguments
      incr rounds
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 964 "the ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
}

# route: every signal wire taken off and the top routed again on the changed
# placement, since the detailed router stopped with a segmentation fault when
# it was to route the changed nets around the old wiring. The clock nets that
# no step changed keep their wires: routed again among the signals, a branch
# net across the SRAM row went round it and its leaves came 160 ps late.
# swap: setup and slew repaired by threshold voltage alone, which keeps every
# footprint and wire
if { $step == "route" } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 963 "wires of $count nets taken off"
  remove_fillers

  # The hold steps saw no wire on the nets that earlier steps changed, and
  # two hold buffers of the AXI registers came to drive 110 um of the spine
  # (25.9 fF against 23.04). Every net is checked on placement estimates at
  # M2's figures, as in the clock step, before it is routed again. Routed,
  # a BUFx2 net of 12 loads read 352 ps at SS against the 320 ps limit after
  # a repair at a 30% margin, so this one takes 45%.
  set before [snapshot]
  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  repair_design -slew_margin 45 -cap_margin 30
  figures "after the slew repair, on estimated wires"
  legalize $before
  set handle [open $::env(RESULTS_DIR)/5_4_eco_twins.txt w]
  close $handle
  route_changes
} elseif { $step == "touchup_route" } {
  # Only the nets that the touchup steps changed have no wire, and the
  # detailed router keeps the routed nets while it routes them.
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr count
    }
  }
  utl::info FLW 916 "$count nets to route"
  remove_fillers
  route_changes 2
} elseif { $step == "swap" } {
  figures "after routing"
  vt_swaps 35.0 5.0
  figures "after the threshold voltage swaps"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
} elseif { $step in {twin shift_twin twin_check} } {
  # The last session, at the slow corner, takes back a twin chosen at the
  # fast corner wherever it leaves setup under 5 ps.
  set record $::env(RESULTS_DIR)/5_4_eco_twins.txt
  figures "before the $step step"
  if { $step == "twin_check" } {
    set handle [open $record]
    set made [lreverse [split [string trim [read $handle]] "\n"]]
    close $handle
    set changes {}
    foreach line $made {
      lassign $line name original twin
      set inst [$block findInst $name]
      if { $inst != "NULL" && [[$inst getMaster] getName] == $twin && [setup_through $inst] < 30.0 } {
        $inst swapMaster [[ord::get_db] findMaster $original]
        lappend changes [list $name $twin $original]
      }
    }
    utl::info FLW 950 "[llength $changes] of [llength $made] slower twins taken back for setup"
  } else {
    set changes [slower_twins 8.0 [expr {$::env(CORNERS) == "slow" ? 30.0 : 150.0}]]
    set handle [open $record a]
    foreach change $changes {
      puts $handle $change
    }
    close $handle
  }
  figures "after the $step step"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
} else {
  figures "before the $step step"
  set before [snapshot]
  remove_fillers

  if { $step == "clock" } {
    # The delay chains were set on placement estimates. Routed, the spine's
    # trunk and the partitions' feed came out some 75 ps later than
    # estimated and the east tree 8 ps earlier, so the chains are levelled
    # again here, ahead of the port registers. The new buffers stand beside
    # the mux on short wires. The levelling comes first, on the routed
    # wires: a net that the slew repair below changes loses its wire until
    # the route step, and read so, a split trunk net set the spine 25 ps
    # early and drew two delay buffers that the routed spine does not need.
    set ::balance_procs_only 1
    source $::env(FLOW_LIB)/chromite_gw/clock_balance.tcl
    level_groups 10.0 0

    # Clock pins over the constraints' 85 ps on the routed wires are
    # repaired. A net whose driver switches in under half the bar is split,
    # since its wire sets its slew; on the layout of commit fe7ca0e the
    # spine trunk's split net read 35.2 ps at the new buffer's input at SS
    # once routed, and the routed groups' means were 713.4 ps (partitions),
    # 719.8 ps (east) and 698.7 ps (spine). A sized driver loads the net
    # above it more, and the route step's new signal wiring beside the kept
    # clock wires adds more: on that layout the AXI clock gate's CLK read
    # 78.1 ps before the ECO, 81.6 ps once a driver below it was sized, and
    # 91.8 ps routed. So the bar is 75 ps, 10 ps under the limit, and resized
    # nets, which keep their wires, are read again in two more rounds. The
    # nets that a round changes take estimates at once, for the next round,
    # the port registers and the setup repair below.
    for {set round 1} {$round <= 3} {incr round} {
      repair_clock_slew 75.0 1 0.5
      utl::info FLW 988 "[annotate_unrouted] nets without wires take estimated parasitics"
    }
    port_clock_buffers 75.0
    utl::info FLW 988 "[annotate_unrouted] nets without wires take estimated parasitics"
    source $::env(FLOW_LIB)/chromite_gw/eco_clock.tcl
    repair_timing -setup -setup_margin 30 -verbose
    figures "after the clock edits and the setup repair"

    # The slew misses are read on the routed wires first. What is left, and
    # what the new buffers' nets miss, is repaired on the repairer's own
    # estimates, taken from the placement. Setup read on those estimates
    # came out 140 ps better than on the extracted wires, so setup is
    # repaired first. Six long nets in the spine that met the margin on the
    # platform's wire figures routed 2 to 12% over the limit, so the
    # estimate takes M2's.
    pin_buffers_to_pins
    split_slow_nets
    set_wire_rc -signal -layer M2
    estimate_parasitics -placement
    repair_design -slew_margin 30 -cap_margin 30
    figures "after the slew repair, on estimated wires"
  } elseif { $step == "hold" || $step == "shift_hold" } {
    # The kit's hold buffers, which the flow otherwise leaves out, give a fix
    # in a cell or two: the divided clock's registers take scan_clk 300 ps
    # after the mean arrival that the inputs count from in shift. Their RVT
    # forms give the most delay a cell, and the AXI inputs' 4 to 5 cells
    # each in shift crowd the spine's west end beside the pins: with the LVT
    # forms alone the shift step at FF put in 508 cells on the layout of
    # commit 3a86395, the global router sent nets from there over u_group0 on
    # M6, and the detailed router left 105 violations, shorts to its supply
    # among them.
    unset_dont_use [hold_cells]
    report_checks -path_delay min -format full_clock_expanded -group_path_count 5 -endpoint_path_count 1 \
      > $::env(REPORTS_DIR)/5_4_eco_${step}_$::env(CORNERS).rpt
    # Most scan inputs stand 16 to 26 ps above the flow's margin, and a margin
    # of 26 ps here took 4,200 buffers at the fast corner.
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    if { $step == "hold" && $::env(CORNERS) == "slow" } {
      record_input_setup
    }
    if { $step == "shift_hold" } {
      if { $::env(CORNERS) == "fast" } {
        trim_input_buffers $before 20.0 [expr {$::env(HOLD_SLACK_MARGIN) - 30.0}]
        annotate_unrouted
      }
      forwarded_clock_hold $::env(HOLD_SLACK_MARGIN)
    }
    figures "after the hold repair"
  } elseif { $step == "touchup_clock" } {
    # Clock pins over the bar and data pins over the slew limit on the
    # final wires, ahead of the hold touchups, since a sized clock driver
    # moves the arrivals below it. On the layout of commit 3a86395 two leaf
    # buffers of the spine's register tree read up to 85.5 ps at SS once
    # routed, since the route step lays the sized drivers' nets anew among
    # the signals.
    repair_clock_slew 78.0 2 0.5
    annotate_unrouted
    split_slow_nets
    annotate_unrouted
    figures "after the clock touchup"
  } elseif { $step in {touchup_hold touchup_shift} } {
    # Hold misses on the final wires take hold buffers at a 4 ps margin,
    # since only the new cells' own nets are routed after this. The smallest
    # cell keeps the overshoot small: the CAN and LIN inputs that miss shift
    # hold at FF have 40 to 90 ps of setup at SS, and each ps at FF costs
    # about 2.5 at SS.
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin 4.0 -verbose
    if { $step == "touchup_shift" } {
      forwarded_clock_hold 4.0
    }
    set handle [open $::env(RESULTS_DIR)/5_4_eco_touchup_holds.txt [expr {$step == "touchup_hold" ? "w" : "a"}]]
    foreach inst [$block getInsts] {
      if { ![dict exists $before inst [$inst getName]] } {
        puts $handle [$inst getName]
      }
    }
    close $handle
    figures "after the hold repair"
  } elseif { $step == "touchup_check" } {
    # A touchup hold buffer that leaves less than 20 ps of setup at SS goes
    # again, and its endpoint's hold miss stays. The new cells' nets count on
    # estimates here: on the layout of commit 08583ec hold7243, on a chain
    # step from the rx tree, read 10.95 ps of setup against its one period
    # bound in this session and -4.3 ps routed, in the sign-off and in flat
    # timing alike, where its endpoint kept 27.5 ps of shift hold at FF.
    set handle [open $::env(RESULTS_DIR)/5_4_eco_touchup_holds.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set removed 0
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" || ![string match HB* [[$inst getMaster] getName]] || [setup_through $inst] >= 20.0 } {
        continue
      }
      remove_buffer_inst $inst
      annotate_unrouted
      incr removed
    }
    utl::info FLW 914 "$removed of [llength $names] touchup hold buffers taken back for setup"
    figures "after the touchup"
  } else {
    utl::error FLW 959 "unknown ECO step $step"
  }

  legalize $before
  record_changes $before
  orfs_write_db $::env(RESULTS_DIR)/[expr {[string match touchup* $step] ? "5_4_eco_touchup.odb" : "5_4_eco.odb"}]
}
