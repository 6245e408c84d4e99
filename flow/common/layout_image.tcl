# supplies hidden, so that the signal wiring shows; the clock picture shows the clock nets alone
read_db $::env(LAYOUT_DB)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { [info exists ::env(LAYOUT_CLOCK)] && $::env(LAYOUT_CLOCK) } {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock true}
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
