# Cluster hand-off views

# Pick the corner
# Each corner gets a session of its own, because with several corners loaded
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set views_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
file mkdir $views_dir
puts "Handoff: $design $corner corner from $::env(HANDOFF_DB)"

# Read the libraries of the corner and the database
# The lanes stand as their own views of the same corner.
switch $corner {
  slow { set lib_files $::env(WC_NLDM_LIB_FILES) }
  typical { set lib_files $::env(TC_NLDM_LIB_FILES) }
  fast { set lib_files $::env(BC_NLDM_LIB_FILES) }
  default { utl::error FLW 991 "unknown corner $corner" }
}
lappend lib_files {*}[glob -nocomplain [file join $::env(HANDOFF_BLOCK_VIEWS) *_$corner.lib]]

# Read the SRAMs' views too
# They have only a typical view, which every corner takes with the derate
# that the constraints put on it. The cluster's list holds the lanes' slow
# view, which the corner's own lane view stands for.
if { [info exists ::env(ADDITIONAL_LIBS)] } {
  foreach lib_file $::env(ADDITIONAL_LIBS) {
    if { ![regexp {_(slow|typical|fast)\.lib$} $lib_file] } {
      lappend lib_files $lib_file
    }
  }
}
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if { [$block getName] ne $design } {
  utl::error FLW 992 "database holds [$block getName], not $design"
}

# Write the self-contained constraints of the mode
# write_sdc resolves every port budget that the sign-off constraints count
# from the mean clock arrival into a number, so the file sources nothing.
set ::clock_tree_built 1
if { !$::env(HANDOFF_MODELS) } {
  # Keep the derates on library cells
  # write_sdc leaves out set_timing_derate on library cells, such as the
  # SRAMs' own 10% derate, so those commands are written after it.
  set ::cell_derates {}
  rename ::sta::set_timing_derate ::sta::handoff_set_timing_derate
  proc ::sta::set_timing_derate { args } {
    set words {}
    set cells {}
    foreach arg $args {
      if { [string match -* $arg] || [string is double -strict $arg] } {
        lappend words $arg
      } else {
        set cells [lmap cell $arg {get_full_name $cell}]
      }
    }
    if { $cells ne {} } {
      lappend ::cell_derates "set_timing_derate [join $words] \[get_lib_cells {$cells}\]"
    }
    ::sta::handoff_set_timing_derate {*}$args
  }
  # The global command is an import of the renamed one, so it is pointed at
  # the wrapper too.
  rename ::set_timing_derate {}
  interp alias {} ::set_timing_derate {} ::sta::set_timing_derate
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set_propagated_clock [all_clocks]
  set sdc_path [file join $views_dir ${design}_$::env(HANDOFF_MODE).sdc]
  write_sdc -no_timestamp -digits 4 $sdc_path
  set file [open $sdc_path a]
  puts $file [join $::cell_derates "\n"]
  close $file
  puts "Handoff: wrote $sdc_path with [llength $::cell_derates] library cell derates"
  exit
}

# Read the functional constraints without the driving cells
# write_timing_model counts a port's driving cell into every arc, so the SoC
# would count its own drivers twice.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell { args } { puts "Handoff: skipped set_driving_cell" }
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Read the extraction after the constraints
# A port load set after read_spef is timed wrongly until the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# Keep the insertion delay inside the design in every arc
set_clock_latency -source 0 [all_clocks]
set lib_path [file join $views_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_path
puts "Handoff: wrote $lib_path"

# Write the abstract once, with the slow corner
if { $corner eq "slow" } {
  set lef_path [file join $views_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef_path
  puts "Handoff: wrote $lef_path"
}
