# Layout picture of a DEF: cells, macros and pins, without the supply grid
# and the signal wires.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
