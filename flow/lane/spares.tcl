# Lane spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count the functional instances
set instances 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP" } {
    incr instances
  }
}
set spare_count [expr {int(ceil($::env(LANE_SPARE_FRACTION) * $instances))}]
puts "Spares: $spare_count for $instances instances"

# Pick the spare masters in the flops' flavour
# A cluster of eight spares shares one tie cell. Flops and tie nets are left
# free of dont_touch, because the tree builder must reach the clock pins and
# the chains take over the scan inputs.
set flavour ""
foreach inst [$block getInsts] {
  if { [regexp {^SDFHx[0-9]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] } {
    break
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
if { $tie_master == "NULL" } {
  utl::error FLW 932 "no tie cell found for the spares"
}
set tie_pin L
set cluster_kinds {NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 NAND2x1 BUFx2 SDFHx1}
set stall_kinds [concat {*}[lrepeat 2 {NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 BUFx2}] {SDFHx1 SDFHx1}]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set ::spare_fixed {}
proc place_cluster { block db dbu name kinds x y } {
  upvar 1 tie_master tie_master tie_pin tie_pin flavour flavour
  upvar 1 clock_net clock_net scan_enable scan_enable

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
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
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
  }
}

# Find the store-queue stall logic of the execute sequencer
# Its registers and nets keep their names, so cells named by them or on them
# mark the place where the B0 change lands.
set stall_cells {}
foreach inst [$block getInsts] {
  foreach pattern $::env(LANE_STALL_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      lappend stall_cells $inst
    }
  }
}
foreach net [$block getNets] {
  foreach pattern $::env(LANE_STALL_PATTERNS) {
    if { [string match $pattern [$net getName]] } {
      foreach iterm [$net getITerms] {
        lappend stall_cells [$iterm getInst]
      }
    }
  }
}
set stall_cells [lsort -unique $stall_cells]
if { [llength $stall_cells] == 0 } {
  utl::error FLW 931 "no store-queue stall logic matches $::env(LANE_STALL_PATTERNS)"
}
set x_sum 0.0
set y_sum 0.0
foreach inst $stall_cells {
  lassign [$inst getLocation] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set stall_x [expr {$x_sum / [llength $stall_cells] / $dbu}]
set stall_y [expr {$y_sum / [llength $stall_cells] / $dbu}]
place_cluster $block $db $dbu spare_stall $stall_kinds $stall_x $stall_y
puts [format "Spares: %d beside %d store-queue stall cells at (%.1f, %.1f)" \
  [llength $stall_kinds] [llength $stall_cells] $stall_x $stall_y]

# Collect the areas that spares must keep out of
set keep_out 3.0
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
      [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
  }
}

# Spread the other clusters evenly over the free core
set clusters [expr {int(ceil(double($spare_count - [llength $stall_kinds]) / [llength $cluster_kinds]))}]
set core_west [expr {[$core xMin] / double($dbu) + $keep_out}]
set core_south [expr {[$core yMin] / double($dbu) + $keep_out}]
set core_width [expr {[$core dx] / double($dbu) - 2 * $keep_out}]
set core_height [expr {[$core dy] / double($dbu) - 2 * $keep_out}]
set rows 1
while { 1 } {
  set columns [expr {int(ceil($rows * $core_width / $core_height))}]
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr {$core_west + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_south + ($row + 0.5) * $core_height / $rows}]
      set free 1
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
  if { [llength $points] >= $clusters } {
    break
  }
  incr rows
}

for { set i 0 } { $i < $clusters } { incr i } {
  set point [lindex $points [expr {int($i * [llength $points] / $clusters)}]]
  place_cluster $block $db $dbu spare_$i $cluster_kinds {*}$point
}
puts "Spares: [expr {$clusters * [llength $cluster_kinds] + [llength $stall_kinds]}] in [expr {$clusters + 1}] clusters"

# Join the spares to the supplies, then keep repair away from them
# dont_touch comes last, because global_connect skips dont_touch cells.
global_connect
foreach object $::spare_fixed {
  $object setDoNotTouch 1
}
