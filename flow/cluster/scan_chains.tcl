# Cluster scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the chains and the lanes
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
set lanes [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {u_lane([0-9]+)$} [$inst getName] -> index] } {
    dict set lanes $index $inst
  }
}
if { $chains == 0 || $chains != [dict size $lanes] + 1 } {
  utl::error FLW 981 "expected one scan chain for each lane and one for link_clk, found $chains chains and [dict size $lanes] lanes"
}
set link_chain [expr {$chains - 1}]

# Find the input pin of a cell that passes a signal through
proc through_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Follow a clock net back to its port through buffers, inverters and clock gates
proc clock_port_of { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[through_input $driver] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops of each clock domain
set domains [dict create clk {} link_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 982 "scan flop [$inst getName] is clocked from '$port', not clk or link_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}
set core_flops [dict get $domains clk]
set link_flops [dict get $domains link_clk]
puts "Scan chains: [llength $core_flops] clk and [llength $link_flops] link_clk scan flops"

# Place of an instance pin in database units
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a starting point
proc nearest_neighbour_order { flops start_x start_y } {
  set left $flops
  set ordered {}
  set x $start_x
  set y $start_y
  while { [llength $left] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $entry
    lassign $entry x y
  }
  return $ordered
}

# Keep synchronizer and reset flops off the end of a chain
# A chain that ends on a synchronizer's first stage sends that stage's output
# to a port, which the crossing check fails. The flop nearest the end that is
# none of these moves to the end instead.
proc end_on_plain_flop { ordered } {
  for { set index [expr {[llength $ordered] - 1}] } { $index >= 0 } { incr index -1 } {
    set name [[lindex $ordered $index 2] getName]
    if { ![string match *sync_stage* $name] && ![string match u_reset/* $name] } {
      set entry [lindex $ordered $index]
      return [concat [lreplace $ordered $index $index] [list $entry]]
    }
  }
  utl::error FLW 983 "no chain end found outside the synchronizers"
}

# Split the clk flops into one share for each lane
# Lanes in one column share the flops of that column's slice of the spine,
# split south to north in the order of the lanes' scan pins.
set lane_starts [dict create]
dict for {index inst} $lanes {
  set exit_pin [$inst findITerm "scan_out\[3\]"]
  if { $exit_pin == "NULL" || [$exit_pin getNet] == "NULL" } {
    utl::error FLW 984 "[$inst getName] has no connected scan_out\[3\]"
  }
  dict set lane_starts $index [pin_centre $exit_pin]
}
set columns {}
dict for {index place} $lane_starts {
  lappend columns [lindex $place 0]
}
set columns [lsort -integer -unique $columns]
set by_x [lsort -integer -index 0 $core_flops]
set shares [dict create]
for { set column 0 } { $column < [llength $columns] } { incr column } {
  set column_lanes {}
  dict for {index place} $lane_starts {
    if { [lindex $place 0] == [lindex $columns $column] } {
      lappend column_lanes [list [lindex $place 1] $index]
    }
  }
  set column_lanes [lsort -integer -index 0 $column_lanes]
  set first [expr {$column * [llength $by_x] / [llength $columns]}]
  set last [expr {($column + 1) * [llength $by_x] / [llength $columns] - 1}]
  set by_y [lsort -integer -index 1 [lrange $by_x $first $last]]
  for { set row 0 } { $row < [llength $column_lanes] } { incr row } {
    set lane [lindex $column_lanes $row 1]
    set low [expr {$row * [llength $by_y] / [llength $column_lanes]}]
    set high [expr {($row + 1) * [llength $by_y] / [llength $column_lanes] - 1}]
    dict set shares $lane [lrange $by_y $low $high]
  }
}

# Find where a scan output port takes its signal
# Buffers between the port and its old driver stay, and the first of them
# takes the chain. Without a buffer the port itself does.
proc output_side { bterm } {
  set found $bterm
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return $found
    }
    set found [through_input $driver]
    set net [$found getNet]
  }
  return $found
}

# Drop a tie cell that drives nothing any more
proc drop_idle_tie { net } {
  if { $net == "NULL" } {
    return
  }
  set loads 0
  set tie "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tie [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if { $tie != "NULL" && $loads == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Pick the port buffer in the flops' flavour
regexp {_ASAP7_75t_(\w+)$} [[[lindex $core_flops 0 2] getMaster] getName] -> flavour
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]

# Add a buffer at a port
proc add_port_buffer { block master name input_net output_net bterm } {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Link a chain from its start net through the flops to its scan output port
proc link_chain { block chain start_net ordered port_master } {
  set chain_net $start_net
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $chain_net
    drop_idle_tie $old_net
    set chain_net [[$inst findITerm QN] getNet]
    if { $chain_net == "NULL" } {
      set chain_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $chain_net
    }
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set taker [output_side $scan_output]
  if { [string match *_dbITerm $taker] } {
    $taker disconnect
    $taker connect $chain_net
    return
  }
  set old_net [$scan_output getNet]
  $scan_output disconnect
  drop_idle_tie $old_net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_output connect $port_net
  add_port_buffer $block $port_master scan_out_buffer_$chain $chain_net $port_net $scan_output
}

# Stitch each lane's chain through its share of the top
dict for {lane share} $shares {
  lassign [dict get $lane_starts $lane] start_x start_y
  set ordered [end_on_plain_flop [nearest_neighbour_order $share $start_x $start_y]]
  set start_net [[[dict get $lanes $lane] findITerm "scan_out\[3\]"] getNet]
  link_chain $block $lane $start_net $ordered $port_buffer
  puts "Scan chains: chain $lane runs through [[dict get $lanes $lane] getName] and [llength $ordered] top flops,\
    ending on [[lindex $ordered end 2] getName]"
}

# Stitch the link_clk chain from its own port
# The port drove nothing until now, so it gets a buffer of its own.
set link_input [$block findBTerm "scan_in\[$link_chain\]"]
set link_port_net [$link_input getNet]
if { $link_port_net == "NULL" } {
  set link_port_net [odb::dbNet_create $block "scan_in\[$link_chain\]"]
  $link_input connect $link_port_net
}
set link_start_net [odb::dbNet_create $block scan_in_buffered_$link_chain]
add_port_buffer $block $port_buffer scan_in_buffer_$link_chain $link_port_net $link_start_net $link_input
lassign [pin_centre [[$block findInst scan_in_buffer_$link_chain] findITerm Y]] start_x start_y
set ordered [end_on_plain_flop [nearest_neighbour_order $link_flops $start_x $start_y]]
link_chain $block $link_chain $link_start_net $ordered $port_buffer
puts "Scan chains: chain $link_chain runs through [llength $ordered] link_clk flops, ending on [[lindex $ordered end 2] getName]"

# Check that no scan input is left on its own data net
set unstitched 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] &&
       [[$inst findITerm SI] getNet] == [[$inst findITerm D] getNet] } {
    incr unstitched
  }
}
if { $unstitched > 0 } {
  utl::error FLW 985 "$unstitched scan flops left off the chains"
}

# Join the new buffers to the supplies
global_connect
