# Cluster final timing and spares

# Annotate each corner with the extracted parasitics
# The stock report reads the SPEF once, which times the fast corner with the
# slow corner's annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join $::env(REPO_ROOT) flow cluster timing_summary.tcl]

# Report the clock arrivals of the top's registers against the lanes
source [file join $::env(REPO_ROOT) flow cluster clock_units.tcl]
report_clock_units "Clock report"

# Count the spares against the routed instances
# Taps count as instances, fill and the lanes do not.
set instances 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match FILLER* [$master getName]] ||
       [string match DECAP* [$master getName]] } {
    continue
  }
  incr instances
  if { [string match spare_* [$inst getName]] } {
    incr spares
  }
}
set share [expr {100.0 * $spares / $instances}]
puts [format "Spares: %d of %d routed instances (%.2f%%)" $spares $instances $share]
if { $share < $::env(CLUSTER_SPARE_MIN_PCT) } {
  utl::error FLW 999 [format "spares are %.2f%% of the routed instances, under %s%%" $share $::env(CLUSTER_SPARE_MIN_PCT)]
}
