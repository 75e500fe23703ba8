# Lane routed ECO

# Read the final lane of the base variant
# load_design reads from the results folder, so the base is given relative
# to it.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(LANE_ECO_BASE)
load_design $base/6_final.odb $base/6_final.sdc
set block [ord::get_db_block]

# Read the final extraction at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$base/6_final.spef
}
set_propagated_clock [all_clocks]

# Count the misses before
proc report_misses { label } {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO: $label: $slews slew and $caps capacitance misses"
  return [expr {$slews + $caps}]
}
set before [report_misses "before"]
if { $before == 0 } {
  puts "ECO: nothing to repair"
}

# Remember every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and load on the extracted nets
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize only the new and resized cells
# Every other cell is locked, so that its wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] &&
       [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of every net on a changed cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Estimate the misses after on the new routes
estimate_parasitics -global_routing
report_misses "after, on global route estimates"

# Save the database for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
