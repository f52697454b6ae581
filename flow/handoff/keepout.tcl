# pll keep-out
# It is the placement blockage that every routing layer below M8 also obstructs.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set upper_layer [$tech findLayer M8]
proc box_corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set lower_layers {}
set lower_routing {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= [$upper_layer getNumber]} {
    continue
  }
  lappend lower_layers [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    lappend lower_routing [$layer getName]
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructed [box_corners $box] [[$box getTechLayer] getName]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set corners [box_corners [$blockage getBBox]]
  if {![dict exists $obstructed $corners]} {
    continue
  }
  set layers [dict get $obstructed $corners]
  if {[llength [lmap layer $lower_routing { if {$layer in $layers} continue; set layer }]] == 0} {
    lappend keepouts $corners
  }
}
if {[llength $keepouts] != 1} {
  error "views: [llength $keepouts] placement blockages obstructed on every layer below M8, one expected"
}
lassign [lindex $keepouts 0] west south east north

# supply straps across the keep-out, on M8 and above
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getNumber] < [$upper_layer getNumber]} {
        continue
      }
      if {[$sbox xMax] <= $west || [$sbox xMin] >= $east || [$sbox yMax] <= $south || [$sbox yMin] >= $north} {
        continue
      }
      lappend straps [list [[$sbox getTechLayer] getName] [$net getName] {*}[box_corners $sbox]]
    }
  }
}
set units [$block getDbUnitsPerMicron]
set handle [open $::env(VIEWS_KEEPOUT) w]
puts $handle "units $units"
puts $handle "lower $lower_layers"
puts $handle "keepout $west $south $east $north"
foreach strap $straps {
  puts $handle "strap $strap"
}
close $handle
utl::info FLW 61 [format "views: keep-out %.3f %.3f %.3f %.3f um, %d strap shapes across it" \
  {*}[lmap value [list $west $south $east $north] { expr {double($value) / $units} }] [llength $straps]]
