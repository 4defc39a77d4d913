foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# A placed level is shown with supply wires and signal nets hidden, so the
# placement shows. A routed one shows its signal wires over the macros, and
# fill is hidden.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
save_image -width 400 \
  -display_option [list Nets/* $routed] \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list Layers/* $routed] \
  -display_option {Instances/* true} \
  -display_option [list Instances/StdCells/* [expr {!$routed}]] \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
