# Cluster timing summary

# Find the arbitration and select path
# It starts at the request queue heads and ends at the lanes' bank pins.
set head_pins [get_pins -of_objects [get_cells {u_xbar_request/g_queue*payload* u_xbar_request/g_queue*bank_onehot*
  u_xbar_request/head_valid*}] -filter "direction == output"]
set bank_pins [get_pins {u_lane*/bank*_valid u_lane*/bank*_write u_lane*/bank*_row[*] u_lane*/bank*_wdata[*]}]
if { [llength $head_pins] == 0 || [llength $bank_pins] == 0 } {
  utl::error FLW 998 "arbitration path not found: [llength $head_pins] head pins, [llength $bank_pins] bank pins"
}

# Report the worst slack of each corner
proc corner_slack { delay corner } {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach corner $::env(CORNERS) {
  puts "Timing summary: $corner setup [corner_slack max $corner] ps, hold [corner_slack min $corner] ps"
}
report_tns -digits 1

# Report the arbitration path against the B0 reserve
set worst [lindex [find_timing_paths -path_delay max -from $head_pins -to $bank_pins -sort_by_slack] 0]
set reserve [get_property $worst slack]
puts [format "Timing summary: arbitration and select %.1f ps at the slowest corner, reserve %d ps, %s" \
  $reserve $::env(CLUSTER_SETUP_RESERVE) [expr {$reserve >= $::env(CLUSTER_SETUP_RESERVE) ? "kept" : "short"}]]
report_checks -path_delay max -from $head_pins -to $bank_pins -format end -group_path_count 5

# Report the worst paths of the rest
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_clock_skew
