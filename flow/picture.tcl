read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hide the cells, so the picture leaves them out.
# Microns per pixel: 2 for a working picture, 4 for the small one in the README.
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} $::env(PICTURE_PNG)
