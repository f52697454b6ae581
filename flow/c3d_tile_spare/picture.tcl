read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the spares and their tie cells, selected over the layout, without routing
# Selection needs the GUI, which runs offscreen here.
gui::select Inst spare_* "" "" 0 1
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
exit
