foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply wires and signal nets are hidden, so the placement shows.
save_image -width 400 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
