# ROUTED PICTURE
# Cells, partitions, pins and the clock wires, without fill, the supply grid
# and signal wires. Cells are drawn only when a row is over a pixel tall, so
# the picture is made large and scaled down afterwards.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 3000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock true} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
