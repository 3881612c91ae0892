foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Placement density, macros and pins, with the wires hidden
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
