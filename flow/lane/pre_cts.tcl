# Lane clock tree setup

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um suits the low layers. The tree is
# routed on M4 and M5, so its buffers are spaced for M5.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocked them well
# apart from the registers that talk to them. post_cts.tcl hangs each pin on
# the nearest register leaf once the tree is built.
set block [ord::get_db_block]
set ::lane_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::lane_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
  puts "Clock tree: [$inst getName]/clk taken off [$net getName]"
}
