# Cluster clock tree setup

# Stitch the top's scan chains
source [file join $::env(REPO_ROOT) flow cluster scan_chains.tcl]

# Build the clk trunk and list the nets for the tree builder
source [file join $::env(REPO_ROOT) flow cluster clock_trunk.tcl]

# Legalize the new buffers, then hold the trunk in place
detailed_placement
foreach buffer $::clock_trunk_buffers {
  $buffer setPlacementStatus FIRM
}
check_placement -verbose
