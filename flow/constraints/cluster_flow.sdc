# Cluster flow constraints
set clk_period 1111
set link_clk_period 2222

# Scan port budget
# The same fifth of the period as in the functional mode.
set scan_delay 222

# Scan controls
# Leave scan_en free, so that the flow buffers its port and its fanout and
# repairs hold on the scan paths. The sign-off modes hold it by case analysis.
# Hold test_mode at 0 as in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Shared lines
# ORFS reads a copy of this file from its results folder, so the shared file is
# then found from the flow's REPO_ROOT.
set constraints_dir [file dirname [info script]]
if { ![file exists [file join $constraints_dir cluster_common.sdc]] } {
  set constraints_dir [file join $::env(REPO_ROOT) flow constraints]
}
source [file join $constraints_dir cluster_common.sdc]

# Scan enable
# scan_en changes only while the chains shift at 10 ns, so its paths get nine
# functional cycles of setup here. Hold stays on the launching edge. Its
# paths into link_clk registers get the same nine cycles in place of the
# crossing bound.
set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
set_max_delay -ignore_clock_latency [expr {9 * $clk_period}] -from [get_ports scan_en] -to [get_clocks link_clk]

# Ideal clock latency before the tree
# The built tree clocks each clock gate ahead of its registers, by the gate's
# own delay and that of its gated tree. Until the tree is built, give the
# ideal clock that lead at the gates, so that placement times the enable
# paths as the tree will. The lanes need nothing here, because the timer
# already takes their insertion delay off their arcs while the clock is ideal.
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_clock_latency $::env(CLUSTER_GATE_ADVANCE) [get_clocks clk]
  set_clock_latency -clock clk 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
}
