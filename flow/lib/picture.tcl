read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, without the supply grid and the lowest metals, 640 pixels wide
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
