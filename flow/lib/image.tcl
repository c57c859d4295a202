# Picture of a routed level

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw the whole block at a width that a README can show
save_image -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_PNG)]
puts "flow: wrote $::env(IMAGE_PNG)"
