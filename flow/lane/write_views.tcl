# Lane abstract views

# Pick the corner
# Each corner gets a session of its own, because with several corners loaded
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(LANE_VIEWS_CORNER)
set views_dir $::env(LANE_VIEWS_DIR)
file mkdir $views_dir
puts "Views: lane $corner corner from $::env(LANE_VIEWS_DB)"

# Read the libraries of the corner and the database
# The typical corner takes the platform's typical cells and the SRAMs' own
# view, which is typical only.
if { $corner eq "typical" } {
  set lib_files [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set lib_files $::env([string toupper $corner]_LIB_FILES)
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(LANE_VIEWS_DB)

# Find out whether the clock tree is built
# Before the tree the port drives the registers itself and the clock stays
# ideal, so the model has no insertion delay yet.
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] isSequential] } {
    set ::clock_tree_built 0
  }
}
puts "Views: clock tree built $::clock_tree_built"

# Read the extracted wires, or estimate them before routing
# A routed database is only modelled from its own extraction, which the final
# report writes beside it.
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
set spef_path "[file rootname $::env(LANE_VIEWS_DB)].spef"
if { $routed } {
  if { ![file exists $spef_path] } {
    utl::error FLW 951 "routed lane without its extraction $spef_path"
  }
  read_spef $spef_path
  puts "Views: parasitics from $spef_path"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "Views: parasitics estimated from placement"
}

# Read the functional constraints without the driving cell and false paths
# write_timing_model counts the port driving cell into every arc, about 25 ps
# on ASAP7, and the cluster times its own drivers into the lane pins. It also
# crashes on a false path that starts at a port (seen on the lane's reset
# bypass), so false paths are left out too. Without them the model can only
# gain arcs, never lose one.
foreach command {set_driving_cell set_false_path} {
  rename $command lane_$command
  proc $command { args } [list puts "Views: skipped $command"]
}
read_sdc $::env(LANE_VIEWS_SDC)
foreach command {set_driving_cell set_false_path} {
  rename $command {}
  rename lane_$command $command
}

# Read the extraction again
# A port load set after read_spef is timed wrongly until the SPEF is read again.
if { $routed } {
  read_spef $spef_path
}

# Keep only the insertion delay inside the lane
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib_path [file join $views_dir vpu_lane_$corner.lib]
write_timing_model -library_name vpu_lane_$corner -cell_name vpu_lane $lib_path

# Drop the clock tree paths while the clock is ideal
# Without a tree the arcs carry no insertion delay, but write_timing_model
# still traces a clock tree path through the unbuffered clock net and the
# clock gates (32 to 1,061 ps at SS). The top takes that path off every lane
# output arrival and input requirement, which made lane outputs about 1 ns
# early, so the path is removed until the tree exists.
if { !$::clock_tree_built } {
  set file [open $lib_path r]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if { $depth == 0 && [regexp {^\s*timing\(\) \{} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if { $depth == 0 } {
        if { [string match "*_clock_tree_path*" [join $group "\n"]] } {
          incr dropped
        } else {
          lappend kept {*}$group
        }
      }
      continue
    }
    lappend kept $line
  }
  set file [open $lib_path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Views: dropped $dropped clock tree paths from the ideal clock"
}
puts "Views: wrote $lib_path"

# Write the abstract once, with the slow corner
if { $corner eq "slow" } {
  set lef_path [file join $views_dir vpu_lane.lef]
  write_abstract_lef -bloat_occupied_layers $lef_path
  puts "Views: wrote $lef_path"
}
