# Lane clock tree completion and timing repair

# Find the leaf nets of a clock
# Walk down from the root net through the tree's buffers and keep every net
# that drives a register, so that gated branches are left out.
proc lane_clock_leaves { root_net } {
  set leaves {}
  set pending [list $root_net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        set drives_register 1
      } elseif { [string match BUF* [$master getName]] } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $drives_register } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest register leaf
set block [ord::get_db_block]
foreach entry $::lane_sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [lane_clock_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 931 "no register leaf of $net_name for $inst_name"
  }
  $iterm connect $nearest
  puts [format "Clock tree: %s/clk on %s, %.1f um from its driver" $inst_name \
    [$nearest getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
