foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# placed cells and macros with the M7 reservation, without the rest of the metal
save_image -resolution 0.25 \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/M7} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE)
