# Repair and the tree builder put some buffers over a partition, up to
# 80 um from the nearest row in the spine, beyond the legalizer's default
# reach.
if { [info commands ::dpl_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement { args } {
    ::dpl_detailed_placement -max_displacement {150 150} {*}$args
  }
}
