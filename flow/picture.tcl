foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) [list $::env(MACRO_LEF)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply straps, which would cover them
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
