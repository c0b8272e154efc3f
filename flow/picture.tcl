read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells, so the picture leaves them out.
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE_PNG)
