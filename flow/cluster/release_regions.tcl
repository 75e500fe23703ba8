# Cluster region release

# Remove the placement regions after global placement
# The regions only guide global placement. The detailed placer keeps every
# cell outside a group out of a region, which would strand the port buffers
# at the west end and the later repair and clock buffers, so the groups and
# regions go once the clusters have formed.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Regions: released $released after global placement"

# Keep the lanes' pin channels free
# Each lane's signal pins get placement blockages from its port edge to a
# pin channel past the rows' edge, so that the detailed placer, the repairs
# and the spares leave those rows to the pins' vias. The blockages come only
# now, because the global placer counts every blockage into each region's
# fixed area and diverged (GPL-0305) with both. They leave out the columns
# of the tap cells, which check_placement fails inside a blockage.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(CLUSTER_ROWS_HALO) + $::env(CLUSTER_PIN_CHANNEL)) * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lappend taps [$inst getBBox]
  }
}
set channels 0
set blockages 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vpu_lane" } {
    continue
  }
  set signal_west {}
  set signal_east {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend signal_west [[$iterm getBBox] xMin]
      lappend signal_east [[$iterm getBBox] xMax]
    }
  }
  set box [$inst getBBox]
  set x_west [tcl::mathfunc::min {*}$signal_west]
  set x_east [tcl::mathfunc::max {*}$signal_east]
  if { [$inst getOrient] eq "MX" } {
    set y_south [$box yMax]
    set y_north [expr {[$box yMax] + $reach}]
  } else {
    set y_south [expr {[$box yMin] - $reach}]
    set y_north [$box yMin]
  }

  # Split the channel at the tap columns
  set columns {}
  foreach tap $taps {
    if { [$tap xMax] > $x_west && [$tap xMin] < $x_east && [$tap yMax] > $y_south && [$tap yMin] < $y_north } {
      lappend columns [list [$tap xMin] [$tap xMax]]
    }
  }
  set x_start $x_west
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column tap_west tap_east
    if { $tap_west > $x_start } {
      odb::dbBlockage_create $block $x_start $y_south $tap_west $y_north
      incr blockages
    }
    set x_start [expr {max($x_start, $tap_east)}]
  }
  if { $x_start < $x_east } {
    odb::dbBlockage_create $block $x_start $y_south $x_east $y_north
    incr blockages
  }
  incr channels
}
puts [format "Regions: %d pin channels of %.2f um past the rows' edge, in %d blockages" \
  $channels $::env(CLUSTER_PIN_CHANNEL) $blockages]
