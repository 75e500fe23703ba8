# Cluster spare cells

# Release the placement regions first
# Spares outside the region groups would be kept out of the regions by the
# detailed placer, so the regions go before any spare is added.
source [file join $::env(REPO_ROOT) flow cluster release_regions.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the standard cells
# Tap cells count, because the routed instance count that the spares are
# held to includes them. The lanes do not.
set instances 0
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes $inst
  } else {
    incr instances
  }
}
set spare_fraction 0.025
set spare_count [expr {int(ceil($spare_fraction * $instances))}]
puts "Spares: $spare_count for $instances standard cells"

# Pick the spare masters in the flops' flavour
# Each group shares one tie cell. Flops and tie nets are left free of
# dont_touch, because the tree builder must reach the clock pins and a later
# chain stitch takes over the scan inputs.
set flavour ""
foreach inst [$block getInsts] {
  if { [regexp {^SDFHx[0-9]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] } {
    break
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
if { $tie_master == "NULL" } {
  utl::error FLW 971 "no tie cell found for the spares"
}
set tie_pin L
set spread_kinds {NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 NAND2x1 BUFx2 SDFHx1}
set gate_kinds {NAND2x1 NOR2x1 AOI21x1 OAI21x1}
set flop_kinds {SDFHx1 SDFHx1 SDFHx1 SDFHx1}

# Give the B0 arbitration change stronger spares on its path
# The trial of the top's B0 change (run cluster-b0-eco-1) lost about 48 ps in
# the two x1 gates that each lane's QN-only head_valid needed, and up to 30 ps
# in force copies that shared one next-state gate. Each requester now gets an
# OR2, which takes head_valid's QN and the force at once, and each pair of
# lanes gets a force flop with its own next-state gates and a buffer. They
# take the SLVT flavour of the head_valid registers they sit beside.
set request_kinds {OR2x2 NAND2x2 NOR2x2}
set force_kinds {SDFHx1 NAND3x1 NOR2x2 BUFx4}
set path_flavour SL

set clock_port [$block findBTerm clk]
set scan_enable_port [$block findBTerm scan_en]
if { $clock_port == "NULL" || $scan_enable_port == "NULL" } {
  utl::error FLW 972 "clk or scan_en port not found"
}
set clock_net [$clock_port getNet]
set scan_enable [$scan_enable_port getNet]

set ::spare_fixed {}
set ::spare_added 0
proc place_group { block db dbu name kinds x y {kinds_flavour ""} } {
  upvar 1 tie_master tie_master tie_pin tie_pin flavour flavour
  upvar 1 clock_net clock_net scan_enable scan_enable
  if { $kinds_flavour eq "" } {
    set kinds_flavour $flavour
  }

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  # Name the tie net apart from its cell. With one name for both, a SPEF
  # reader takes the net's nodes for pins of the cell and drops them.
  set tie_net [odb::dbNet_create $block ${name}_tied]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  lappend ::spare_fixed $tie

  set index 0
  foreach kind $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$kinds_flavour]
    if { $master == "NULL" } {
      utl::error FLW 973 "${kind}_ASAP7_75t_$kinds_flavour not found"
    }
    set spare [odb::dbInst_create $block $master ${name}_$index]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      if { $pin eq "CLK" } {
        [$spare findITerm $pin] connect $clock_net
      } elseif { $pin eq "SE" } {
        [$spare findITerm $pin] connect $scan_enable
      } else {
        [$spare findITerm $pin] connect $tie_net
      }
    }
    $spare setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $spare setPlacementStatus PLACED
    if { ![string match SDF* $kind] } {
      lappend ::spare_fixed $spare
    }
    incr index
    incr ::spare_added
  }
  puts [format "Spares: %s holds %d cells at (%.1f, %.1f)" $name [llength $kinds] $x $y]
}

# Find the centre of a list of cells in microns
proc centre_of { insts dbu } {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $insts] / $dbu}] [expr {$y_sum / [llength $insts] / $dbu}]]
}

# Collect the cells of each bank arbiter
set arbiters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_xbar_request/g_bank\\?\[([0-9]+)\\?\]\.u_arbiter/} [$inst getName] -> bank] } {
    dict lappend arbiters $bank $inst
  }
}
if { [dict size $arbiters] == 0 } {
  utl::error FLW 974 "no bank arbiter cells found under u_xbar_request"
}

# Place gates beside each bank arbiter
foreach bank [lsort -integer [dict keys $arbiters]] {
  place_group $block $db $dbu spare_arbiter_$bank $gate_kinds \
    {*}[centre_of [dict get $arbiters $bank] $dbu]
}

# Collect each requester's queue head register and the cells it drives
# The register keeps its name through synthesis, and its output net may not,
# so the cells on the register's output stand for the head_valid net.
set requesters [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_xbar_request/head_valid\\?\[([0-9]+)\\?\]} [$inst getName] -> requester] } {
    continue
  }
  dict lappend requesters $requester $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        dict lappend requesters $requester [$load getInst]
      }
    }
  }
}
foreach net [$block getNets] {
  if { [regexp {^u_xbar_request/head_valid\\?\[([0-9]+)\\?\]$} [$net getName] -> requester] } {
    foreach iterm [$net getITerms] {
      dict lappend requesters $requester [$iterm getInst]
    }
  }
}
set dma_requester [llength $lanes]
if { ![dict exists $requesters $dma_requester] } {
  utl::error FLW 975 "no head_valid register found for the DMA, requester $dma_requester"
}

# Place gates beside each requester's head_valid
foreach requester [lsort -integer [dict keys $requesters]] {
  set centre [centre_of [lsort -unique [dict get $requesters $requester]] $dbu]
  place_group $block $db $dbu spare_request_$requester $gate_kinds {*}$centre
  place_group $block $db $dbu spare_path_$requester $request_kinds {*}$centre $path_flavour
}

# Place a force flop and its gates beside each pair of lanes' head_valid
for { set lane 0 } { $lane < $dma_requester } { incr lane 2 } {
  set pair [lsort -unique [concat [dict get $requesters $lane] [dict get $requesters [expr {$lane + 1}]]]]
  place_group $block $db $dbu spare_force_[expr {$lane / 2}] $force_kinds {*}[centre_of $pair $dbu] $path_flavour
}

# Place scan flops beside the DMA's arbitration
place_group $block $db $dbu spare_dma $flop_kinds \
  {*}[centre_of [lsort -unique [dict get $requesters $dma_requester]] $dbu]

# Collect the areas that spares must keep out of
set keep_out 3.0
set blocked {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend blocked [list \
    [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
    [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
}

# Find the extent of the rows
# Only the spine and the lanes' margins have rows, so the spread follows the
# rows rather than the core.
set rows_west 1e9
set rows_south 1e9
set rows_east -1e9
set rows_north -1e9
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  lappend row_boxes [list $west $south $east $north]
  set rows_west [expr {min($rows_west, $west + $keep_out)}]
  set rows_south [expr {min($rows_south, $south + $keep_out)}]
  set rows_east [expr {max($rows_east, $east - $keep_out)}]
  set rows_north [expr {max($rows_north, $north - $keep_out)}]
}
set rows_width [expr {$rows_east - $rows_west}]
set rows_height [expr {$rows_north - $rows_south}]

# Spread the other groups evenly over the free rows
set groups [expr {max(0, int(ceil(double($spare_count - $::spare_added) / [llength $spread_kinds])))}]
set grid_rows 1
while { $groups > 0 } {
  set columns [expr {int(ceil($grid_rows * $rows_width / $rows_height))}]
  set points {}
  for { set grid_row 0 } { $grid_row < $grid_rows } { incr grid_row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr {$rows_west + ($column + 0.5) * $rows_width / $columns}]
      set y [expr {$rows_south + ($grid_row + 0.5) * $rows_height / $grid_rows}]
      set free 0
      foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
          set free 1
        }
      }
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set free 0
        }
      }
      if { $free } {
        lappend points [list $x $y]
      }
    }
  }
  if { [llength $points] >= $groups } {
    break
  }
  if { $grid_rows > 1000 } {
    utl::error FLW 976 "no room found for $groups spare groups"
  }
  incr grid_rows
}

for { set i 0 } { $i < $groups } { incr i } {
  set point [lindex $points [expr {int($i * [llength $points] / $groups)}]]
  place_group $block $db $dbu spare_$i $spread_kinds {*}$point
}
puts "Spares: $::spare_added in [expr {$groups + [dict size $arbiters] + 2 * [dict size $requesters] + $dma_requester / 2 + 1}] groups"
if { $::spare_added < $spare_count } {
  utl::error FLW 977 "only $::spare_added spares placed, $spare_count needed"
}

# Join the spares to the supplies, then keep repair away from them
# dont_touch comes last, because global_connect skips dont_touch cells.
global_connect
foreach object $::spare_fixed {
  $object setDoNotTouch 1
}
