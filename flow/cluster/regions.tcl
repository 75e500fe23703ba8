# Cluster placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the spine between the lane rows
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vpu_lane" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= $core_middle } {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  }
}

# Keep to the rows of the spine
set row_south $spine_north
set row_north $spine_south
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $spine_south && [$box yMax] <= $spine_north } {
    set row_south [expr {min($row_south, [$box yMin])}]
    set row_north [expr {max($row_north, [$box yMax])}]
  }
}
if { $row_north <= $row_south } {
  utl::error FLW 962 "no rows found in the spine"
}
set spine_south $row_south
set spine_north $row_north
set spine_height [expr {double($spine_north - $spine_south) / $dbu}]

# Collect the cells of each region by hierarchy
proc cells_under { block patterns } {
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Sum the cell area of a list of instances
proc cell_area { block insts } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Make an inclusive region and put the cells in it
# Other cells may still use the region, so buffers of the long spine nets can
# stand where they are needed.
proc make_region { block name insts x_west x_east y_south y_north } {
  if { [llength $insts] == 0 } {
    utl::error FLW 961 "no cells found for region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_west $y_south $x_east $y_north
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Regions: %s holds %d cells of %.0f um2 from x %.1f to %.1f um" $name \
    [llength $insts] [cell_area $block $insts] [expr {double($x_west) / $dbu}] [expr {double($x_east) / $dbu}]]
}

# Size each region from its cells
# The width gives the cells the region density over the spine's rows, and
# leaves the rest for repair and spare cells.
set density $::env(CLUSTER_REGION_DENSITY)

# Tell the crossbar's cells from the arbiters'
proc in_crossbar { inst } {
  set name [$inst getName]
  expr {([string match u_xbar_request/* $name] || [string match u_xbar_response/* $name])
        && ![string match *u_arbiter* $name]}
}

# Trace the cells that serve only one set of sinks
# A cell joins the cone when each of its loads is a pin of a hardened block,
# an owner cell or a cell of the cone, so that logic shared between banks or
# requesters stays behind. Flops join on their D input only. The loop runs
# until no cell joins, since a cell qualifies only once all of its loads have.
proc select_cone { seeds owner_pattern } {
  set cone [dict create]
  set pending $seeds
  set joined 1
  while { $joined } {
    set joined 0
    set retry {}
    foreach net $pending {
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [dict exists $cone [$inst getName]] || [[$inst getMaster] isBlock] || ![in_crossbar $inst] } {
        continue
      }
      set owned 1
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        if { [llength [[$output getNet] getBTerms]] > 0 } {
          set owned 0
        }
        foreach sink [[$output getNet] getITerms] {
          set sink_inst [$sink getInst]
          if { $sink eq $output || [[$sink_inst getMaster] isBlock] ||
               [dict exists $cone [$sink_inst getName]] || [string match $owner_pattern [$sink_inst getName]] } {
            continue
          }
          set owned 0
        }
      }
      if { !$owned } {
        lappend retry $net
        continue
      }
      dict set cone [$inst getName] $inst
      set joined 1
      set sequential [[$inst getMaster] isSequential]
      foreach input [$inst getITerms] {
        if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
          continue
        }
        if { !$sequential || [[$input getMTerm] getName] eq "D" } {
          lappend retry [$input getNet]
        }
      }
    }
    set pending $retry
  }
  return [dict values $cone]
}

# Trace each lane's bank selects and response select
# Each bank's select of the nine queue heads drives only its lane's bank
# port, and each requester's response select drives only its lane's rsp
# port. They go in front of the lane, so that the registered head data and
# bank read data cross the spine in the first part of the cycle and only the
# grants run on the arbitration path. The arbiters and the queues stay at
# the centre. Run cluster-route-4 had every select at the centre, where all
# its routing markers and slew misses lay.
set lane_cones [dict create]
set cone_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vpu_lane" } {
    continue
  }
  set seeds {}
  set pin_west {}
  set pin_east {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^(bank0_|bank1_|rsp_)} [[$iterm getMTerm] getName]] && [$iterm isInputSignal] &&
         [$iterm getNet] ne "NULL" } {
      lappend seeds [$iterm getNet]
      lappend pin_west [[$iterm getBBox] xMin]
      lappend pin_east [[$iterm getBBox] xMax]
    }
  }
  set cone [select_cone $seeds {}]
  if { [llength $cone] == 0 } {
    utl::error FLW 963 "no select cells found in front of [$inst getName]"
  }
  dict set lane_cones [$inst getName] [list $inst $cone [tcl::mathfunc::min {*}$pin_west] [tcl::mathfunc::max {*}$pin_east]]
  lappend cone_cells {*}$cone
}

# Trace the DMA's response select
set dma_seeds {}
foreach inst [$block getInsts] {
  if { ![string match u_dma/* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend dma_seeds [$iterm getNet]
    }
  }
}
set dma_cone [select_cone $dma_seeds u_dma/*]
lappend cone_cells {*}$dma_cone
set in_cone [dict create]
foreach inst $cone_cells {
  dict set in_cone [$inst getName] 1
}

# Keep the queues, the arbiters and the lockstep controller at the centre
# The arbitration path then starts and turns at the spine's middle.
set centre_cells {}
foreach inst [cells_under $block {u_xbar_request/* u_xbar_response/* u_lockstep/*}] {
  if { ![dict exists $in_cone [$inst getName]] } {
    lappend centre_cells $inst
  }
}
set centre_width [expr {round([cell_area $block $centre_cells] / $spine_height / $density * $dbu)}]
set centre_west [expr {([$core xMin] + [$core xMax] - $centre_width) / 2}]
set centre_east [expr {$centre_west + $centre_width}]
make_region $block spine_centre $centre_cells $centre_west $centre_east $spine_south $spine_north

# Place the link, decoder, DMA, reset and status logic at the west end
# The DMA's response select joins them.
set west_cells [concat [cells_under $block {u_link/* u_decoder/* u_dma/* u_reset/* u_status/*}] $dma_cone]
set west_width [expr {round([cell_area $block $west_cells] / $spine_height / $density * $dbu)}]
set west_east [expr {[$core xMin] + $west_width}]
make_region $block spine_west $west_cells [$core xMin] $west_east $spine_south $spine_north
puts "Regions: the DMA's response select has [llength $dma_cone] cells"

# Put each lane's selects in a band along its port edge
# The band spans the lane's bank and rsp pins, stops at the centre and west
# regions, and is as deep as the select density needs, so that the queue
# heads' data and the bank read data run along the spine's middle past it.
# The selects are wide AND-OR trees, and their bands hold the most crowded
# tiles of the global routes (trial xbar1).
set select_density $::env(CLUSTER_SELECT_DENSITY)
dict for {name entry} $lane_cones {
  lassign $entry inst cone x_west x_east
  if { $x_east > $centre_west && $x_west < $centre_east } {
    if { ($x_west + $x_east) / 2 < ($centre_west + $centre_east) / 2 } {
      set x_east $centre_west
    } else {
      set x_west $centre_east
    }
  }
  set x_west [expr {max($x_west, $west_east)}]
  set depth [expr {round([cell_area $block $cone] / (double($x_east - $x_west) / $dbu) / $select_density * $dbu)}]
  if { [[$inst getBBox] yMin] > $core_middle } {
    make_region $block select_$name $cone $x_west $x_east [expr {$spine_north - $depth}] $spine_north
  } else {
    make_region $block select_$name $cone $x_west $x_east $spine_south [expr {$spine_south + $depth}]
  }
  puts [format "Regions: select_%s is %.1f um deep" $name [expr {double($depth) / $dbu}]]
}
