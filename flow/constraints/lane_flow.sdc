# Lane flow constraints
set clk_period 1111

# Scan controls
# Leave scan_en free, so that the flow buffers its port and its fanout and
# repairs hold on the scan paths. The sign-off modes hold it by case analysis.
# Hold test_mode at 0 as in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# Shared lines
# ORFS reads a copy of this file from its results folder, so the shared file is
# then found from the flow's REPO_ROOT.
set constraints_dir [file dirname [info script]]
if { ![file exists [file join $constraints_dir lane_common.sdc]] } {
  set constraints_dir [file join $::env(REPO_ROOT) flow constraints]
}
source [file join $constraints_dir lane_common.sdc]

# SRAM hold guard
# The SRAM clock pins hang on register leaves up to 35 um from their drivers,
# and the flow's estimate fell up to 13 ps short of the extracted hold at FF
# on their inputs. The flow therefore repairs those inputs to 12 ps more hold
# uncertainty than the sign-off constraints give.
set_clock_uncertainty -hold 20 [get_pins {u_bank0/u_sram/u_ram/clk u_bank1/u_sram/u_ram/clk \
  u_program_store/u_sram/u_ram/clk}]

# Scan enable
# scan_en changes only while the chains shift at 10 ns, so its paths get nine
# functional cycles of setup here. Hold stays on the launching edge.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]
