# Lane insertion delay

# Read the lane's insertion delay at one corner
# The lane view carries it as the clock pin's clock tree path arcs, and the
# mean of their rising values stands for the lane's registers. A view written
# before the lane's tree has none, and the lane is then ideal.
proc lane_insertion { corner } {
  set lib_file ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *vpu_lane_*.lib $file] } {
      set lib_file $file
    }
  }
  if { $lib_file eq "" } {
    error "no lane view among the $corner corner's libraries"
  }
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if { [regexp $pattern $text -> value] } {
      lappend found $value
    }
  }
  if { [llength $found] == 0 } {
    puts "Lane insertion: $lib_file has no clock tree path, the lane is taken as ideal"
    return 0.0
  }
  return [expr {([tcl::mathop::+ {*}$found]) / [llength $found]}]
}
