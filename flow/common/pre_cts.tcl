# Two clocks on one port stop the tree builder (CTS-0114). Deleting the
# second one frees input delays that still hang on their reference pin,
# and latency balancing then crashes (ORD-2018). Every clock stays, and the
# tree is built on the nets named here instead.
set block [ord::get_db_block]

# The tree is built on the nets below each clock's source, followed forward
# through the test clock muxes and the clock gates, each net with its own tree.
proc clock_tree_nets { } {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if { $bterm != "NULL" } {
        lappend pending [$bterm getNet]
      } else {
        lappend pending [[$block findITerm $name] getNet]
      }
    }
  }
  set found {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$net getName] in $found } {
      continue
    }
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set passes [expr {[string match ICG* $master] || [string match BUF* $master]
                        || [string match {*clock_mux/u_cell} [$inst getName]]}]
      if { ![$iterm isInputSignal] || !$passes } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# a level's own clock trunks
set trunks $::env(FLOW_LIB)/$::env(DESIGN_NICKNAME)/clock_trunks.tcl
if { [file exists $trunks] } {
  source $trunks
}

# The tree builder moves a clock net's driver to the root of the tree it
# builds, a clock mux too, which then drives long wires back to its inputs
# and other loads. Muxes and gates stay where placement put them.
foreach inst [$block getInsts] {
  if { [string match {*clock_mux/u_cell} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# Nets that reach only the next mux, gate or trunk buffer get no tree, and
# neither does the net from an sram's own gate to its clock pin.
set clock_nets {}
foreach name [clock_tree_nets] {
  set registers 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && ![string match {*clock_mux/u_cell} [$inst getName]]
         && ![string match BUF* $master] && ![string match fakeram* $master] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    lappend clock_nets $name
  }
}
# A level with trunks of its own names its tree nets. Elsewhere the tree
# builder finds them itself, and then levels the branches behind the clock
# gates against the rest with delay buffers. It takes one clock at a pin
# (CTS-0114), so the scan clock and the delays that refer to it leave until
# the tree is built.
if { [file exists $trunks] } {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
  utl::info FLW 950 "tree on [join $clock_nets {, }]"
} else {
  unset_input_delay -clock scan_clk [all_inputs]
  unset_output_delay -clock scan_clk [all_outputs]
  delete_clock [get_clocks scan_clk]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $::env(CTS_BUF_LIST)]
  utl::info FLW 950 "tree from the clock ports through [llength $clock_nets] nets"
}

# The tree builder gives macros a tree of their own, which clocks the srams
# well ahead of the registers. Their clock pins are taken off here and hung
# on the register tree once it is built. An sram behind its own clock gate
# is taken off at the gate's clock pin.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    # an sram's clock pin is a large load, so its gate is sized up, and the
    # larger cell is left free to the legalizer
    [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    [$driver getInst] setPlacementStatus PLACED
    set iterm [[$driver getInst] findITerm CLK]
    set net [$iterm getNet]
  }
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] sram clock pins off the tree"
