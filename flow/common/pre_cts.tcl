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

# nets that reach only the next mux, gate or trunk buffer get no tree
set clock_nets {}
foreach name [clock_tree_nets] {
  set registers 0
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![string match {*clock_mux/u_cell} [$inst getName]]
         && ![string match BUF* [[$inst getMaster] getName]] } {
      incr registers
    }
  }
  if { $registers > 0 } {
    lappend clock_nets $name
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
utl::info FLW 950 "tree on [join $clock_nets {, }]"

# The tree builder gives macros a tree of their own, which clocks the srams
# well ahead of the registers. Their clock pins are taken off here and hung
# on the register tree once it is built.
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
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] sram clock pins off the tree"
