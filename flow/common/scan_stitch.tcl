# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the chain ports
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  utl::error FLW 941 "no scan_in ports found"
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
puts "Scan stitch: [llength $flops] scan flops into $chains chains"

# Pick the port buffer in the flops' flavour
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0 2] getMaster] getName] -> flavour
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]

# Remove a tie cell and its net once nothing reads the net
proc remove_unloaded_tie { block net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    }
  }
  foreach tie $ties {
    puts "Scan stitch: removed [$tie getName], which tied [$net getName]"
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Find the input of the port buffer that its tie cell drives
# A port buffer may stand between the port and its tie cell.
proc tie_side_buffer_input { net } {
  set found ""
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return $found
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set found $iterm
        set net [$iterm getNet]
      }
    }
  }
  return $found
}

# Split the lane into vertical stripes of equal flop count, one for each chain
# Within a stripe the flops of one clock net stay together, so that a link
# seldom crosses between clock gates, whose skew costs hold buffers. Each
# group is walked row by row in a serpentine, and the groups go south to north.
set by_x [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]
set row_height [expr {round(0.27 * $dbu)}]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set groups [dict create]
  foreach entry $stripe {
    set clock_net [[[lindex $entry 2] findITerm CLK] getNet]
    dict lappend groups $clock_net $entry
  }
  set group_order {}
  dict for {clock_net members} $groups {
    set y_sum 0
    foreach entry $members {
      incr y_sum [lindex $entry 1]
    }
    lappend group_order [list [expr {$y_sum / [llength $members]}] $clock_net]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $group_order] {
    set keyed {}
    foreach entry [dict get $groups [lindex $group 1]] {
      lassign $entry x y inst
      set row [expr {$y / $row_height}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    lappend ordered {*}[lsort -integer -index 0 $keyed]
  }

  # Link scan_in, the flops and scan_out
  set chain_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $chain_net == "NULL" } {
    set chain_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $chain_net
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    if { $chain_net == "NULL" } {
      set chain_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $chain_net
    }
  }

  # Hand the last flop to scan_out in place of its tie
  # Without a port buffer left from placement, the port gets one of its own,
  # since the last flop also drives logic.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set buffer_input [tie_side_buffer_input [$scan_output getNet]]
  if { $buffer_input eq "" } {
    set tied_net [$scan_output getNet]
    $scan_output disconnect
    remove_unloaded_tie $block $tied_net
    set port_box [$scan_output getBBox]
    set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    $scan_output connect $port_net
    $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  } else {
    set tied_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $chain_net
    remove_unloaded_tie $block $tied_net
  }
  puts "Scan stitch: chain $chain has [llength $ordered] flops"
}

# Buffer each scan input at its port, as the port buffering before placement
# saw no load on it
set core_south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_$flavour -net [get_nets "scan_in\[$chain\]"] \
    -location [list $x [expr {$core_south + 0.27}]] -buffer_name scan_in_buffer_$chain
}

# Join the new buffers and those of the last repair to the supplies
global_connect
