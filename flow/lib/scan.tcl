# scan twin of a plain flop, or "" for a cell without one
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc excluded_from_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces every plain flop but the excluded ones by its scan twin, with SE on the scan enable port. The twin
# has other pins, so each flop is rebuilt under its own name. SI reads the flop's own output until the chains
# are stitched.
proc swap_scan_flops {scan_enable excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name $excluded]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  utl::info FLW 1 "scan: $swapped flops swapped, $kept left out"
  return $swapped
}

# scan flops of the design, in a serpentine order of rows from the bottom
proc scan_flops_by_location {} {
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set x [$box xMin]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x $inst]
  }
  return [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $flop 2 }]
}

# net of a port, made if the port reads nothing yet
proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# Stitches the scan flops into chains of equal length by location, from scan_in[k] to scan_out[k], and writes
# each chain's flops in shift order to the chain file. A chain of SDFH flops inverts at every stage, since QN
# holds the complement of what SI loaded.
proc stitch_scan_chains {scan_in scan_out count chain_file} {
  set block [ord::get_db_block]
  set flops [scan_flops_by_location]
  set total [llength $flops]
  set handle [open $chain_file w]
  puts $handle "chain,position,flop"
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set previous [port_net "$scan_in\[$chain\]"]
    set position 0
    foreach flop [lrange $flops $first $last] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $handle "$chain,$position,[string map {\\ {}} [$flop getName]]"
      incr position
    }
    connect_output_port "$scan_out\[$chain\]" $previous
  }
  close $handle
  utl::info FLW 2 "scan: $total flops stitched into $count chains"
}

# Drives an output port from a net, and removes the tie cell that drove it alone.
proc connect_output_port {port_name net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}
