# Cluster clock and port constraints

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Link clock
create_clock -name link_clk -period $link_clk_period [get_ports link_clk]
set_clock_uncertainty -setup 33 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# On-chip variation
# The lanes have slow and fast views of their own, so they take the same 5%
# as the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set link_outside [at_mean_arrival link_clk]

# Link ports
# The fabric router abuts the west edge and takes 0.89 ns of each link_clk
# cycle on its side.
set link_port_delay 890
set link_inputs [get_ports {link_rx_valid link_rx_data[*] link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_data[*]}]
set_input_delay {*}$link_outside -max $link_port_delay $link_inputs
set_input_delay {*}$link_outside -min 0 $link_inputs
set_output_delay {*}$link_outside -max $link_port_delay $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# Status outputs
set status_delay 610
set status_outputs [get_ports status_*]
set_output_delay {*}$core_outside -max $status_delay $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# Scan ports
# The last chain shifts on link_clk and the others on clk, and each mode sets
# the time taken outside the die. On clk the link chain's port paths fell
# under the crossing bound.
set link_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs {}
set scan_outputs {}
for { set chain 0 } { $chain < $link_chain } { incr chain } {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set link_scan_input [get_ports "scan_in\[$link_chain\]"]
set link_scan_output [get_ports "scan_out\[$link_chain\]"]
set_input_delay {*}$link_outside -max $scan_delay $link_scan_input
set_input_delay {*}$link_outside -min 0 $link_scan_input
set_output_delay {*}$link_outside -max $scan_delay $link_scan_output
set_output_delay {*}$link_outside -min 0 $link_scan_output

# Asynchronous resets
# rst_n and link_rst_n clear their synchronizers without a clock. Each port
# gets a zero delay on its own clock only so that it launches paths. The bound
# of one functional core period in every mode then governs, so that assertion
# reaches the synchronizers of both domains within a cycle. The hold check is
# dropped, because the synchronizers themselves retime the release.
set async_bound 1111
set reset_ports [get_ports {rst_n link_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock link_clk [get_ports link_rst_n]
set_max_delay -ignore_clock_latency $async_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Every crossing between clk and link_clk is a two-stage synchronizer or a
# Gray-coded FIFO pointer. Bound each direction to one functional core
# period without clock latency, so that the bits of a pointer reach the first
# synchronizer stage within one sample of each other. The hold check is
# dropped, because the two clocks have no fixed phase.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
