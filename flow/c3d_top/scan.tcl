# Stitches flops in order behind a start net, and returns the net of the last one.
proc stitch_chain {flops start} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $start
    set start [[$flop findITerm QN] getNet]
  }
  return $start
}

# Net on a tile's chain pin, made if the pin has none yet.
proc tile_net {tile pin} {
  set iterm [$tile findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$tile getName].$pin"]
  }
  $iterm getNet
}

proc flop_name {flop} {
  string map {\\ {}} [$flop getName]
}

# Orders flops so that those behind one clock gate follow each other, and the groups by their mean height from the
# south. A chain then crosses from one gate's branch of the tree to another's only where a group ends. In the order
# of location alone the egress FIFO's entries, each behind its own gate, alternated from flop to flop, and every such
# hop took hold buffers. Each group runs in a serpentine over bands of 16 rows, since a group is sparse and a
# serpentine over single rows sent it back and forth across the spine.
proc order_by_gate_group {flops} {
  set band [expr {16 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {clock members} $groups {
    set heights [lmap flop $members { [$flop getBBox] yMin }]
    set places {}
    foreach flop $members {
      set box [$flop getBBox]
      set row [expr {[$box yMin] / $band}]
      lappend places [list $row [expr {$row % 2 ? -[$box xMin] : [$box xMin]}] $flop]
    }
    set members [lmap place [lsort -integer -index 0 [lsort -integer -index 1 $places]] { lindex $place 2 }]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

# chains by clock
# Chains 0 to 3 enter at the south edge, pass through the tiles from tile 0 at the south to the last tile at the
# north as the RTL joins them, then through a strip of the top's own clk flops, and leave at the north edge. Chain 4
# holds the cfg_clk flops alone, since no chain mixes clocks.
set core_registers [lmap cell [all_registers -clock clk -cells] { sta::sta_to_db_inst $cell }]
set ring_registers [lmap cell [all_registers -clock cfg_clk -cells] { sta::sta_to_db_inst $cell }]
set core_flops {}
set ring_flops {}
foreach flop [scan_flops_by_location] {
  set name [flop_name $flop]
  if {[string match *meta_q* $name]} {
    error "scan: synchronizer first stage $name is a scan flop"
  }
  if {$flop in $ring_registers && $flop ni $core_registers} {
    lappend ring_flops $flop
  } elseif {$flop in $core_registers && $flop ni $ring_registers} {
    lappend core_flops $flop
  } else {
    error "scan: $name is clocked by neither clk nor cfg_clk alone"
  }
}
set core_flops [order_by_gate_group $core_flops]
set ring_flops [order_by_gate_group $ring_flops]

# The tiles keep the chain connections that the RTL gives them, so the top's strip follows the last tile.
set handle [open $build_dir/scan_chains.csv w]
puts $handle "chain,position,element"
set last_tile [tile_instance [expr {2 * $tile_rows - 1}]]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  set strip [lrange $core_flops $first $last]
  set head [tile_net $last_tile "scan_out\[$chain\]"]
  connect_output_port "scan_out\[$chain\]" [stitch_chain $strip $head]

  set position -1
  puts $handle "$chain,[incr position],scan_in\[$chain\]"
  for {set index 0} {$index < 2 * $tile_rows} {incr index} {
    set tile [flop_name [tile_instance $index]]
    puts $handle "$chain,[incr position],$tile/scan_in\[$chain\]"
    puts $handle "$chain,[incr position],$tile/scan_out\[$chain\]"
  }
  foreach flop $strip {
    puts $handle "$chain,[incr position],[flop_name $flop]"
  }
  puts $handle "$chain,[incr position],scan_out\[$chain\]"
}
connect_output_port "scan_out\[$core_chains\]" [stitch_chain $ring_flops [port_net "scan_in\[$core_chains\]"]]
set position -1
puts $handle "$core_chains,[incr position],scan_in\[$core_chains\]"
foreach flop $ring_flops {
  puts $handle "$core_chains,[incr position],[flop_name $flop]"
}
puts $handle "$core_chains,[incr position],scan_out\[$core_chains\]"
close $handle
set gates [llength [lsort -unique [lmap flop $core_flops { [[$flop findITerm CLK] getNet] getName }]]]
utl::info FLW 20 "scan: [llength $core_flops] clk flops in $gates clock groups after the tiles in $core_chains chains, [llength $ring_flops] cfg_clk flops in one"

# Net that a net reaches through the repeaters that placement put on it.
proc through_repeaters {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Every chain must still enter tile 0 from its scan_in port and run from tile k to tile k + 1, as in the RTL.
for {set index 0} {$index < 2 * $tile_rows - 1} {incr index} {
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set out_net [[[tile_instance $index] findITerm "scan_out\[$chain\]"] getNet]
    set in_net [[[tile_instance [expr {$index + 1}]] findITerm "scan_in\[$chain\]"] getNet]
    if {$out_net eq "NULL" || [through_repeaters $out_net] ne $in_net} {
      error "scan: chain $chain does not run from tile $index to tile [expr {$index + 1}]"
    }
  }
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set in_net [[[tile_instance 0] findITerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL" || [through_repeaters [port_net "scan_in\[$chain\]"]] ne $in_net} {
    error "scan: chain $chain does not enter tile 0 from its scan_in port"
  }
}
