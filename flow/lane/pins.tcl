# Lane port placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Sort the signal ports by group in spine order, west to east
# Bits of one bus stay together in ascending order.
set group_prefixes {req_ rsp_ bank0_ bank1_ bc_ cfg_}
set groups [lrepeat [expr {[llength $group_prefixes] + 1}] {}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  if { $name eq "clk" } {
    continue
  }
  set index [llength $group_prefixes]
  for { set i 0 } { $i < [llength $group_prefixes] } { incr i } {
    if { [string match "[lindex $group_prefixes $i]*" $name] } {
      set index $i
      break
    }
  }
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  if { $bit eq "" } {
    set bit 0
  }
  lset groups $index [concat [lindex $groups $index] [list [list $base $bit $name]]]
}

# Lay out the slots with a gap between groups
set group_gap 4
set slots {}
foreach group $groups {
  if { [llength $slots] > 0 } {
    lappend slots {*}[lrepeat $group_gap {}]
  }
  # Sort by bit first, because lsort is stable and the sort by bus name then
  # keeps each bus's bits together in ascending order.
  foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
    lappend slots [lindex $entry 2]
  }
}

# Put clk in the middle of the edge, with a gap on each side
set middle [expr {[llength $slots] / 2}]
set slots [linsert $slots $middle {*}[lrepeat $group_gap {}] clk {*}[lrepeat $group_gap {}]]

# Spread the slots evenly over the south edge on M5 tracks
# The pitch is a whole number of M5 tracks, and the row of slots is centred.
set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set die_width [expr {double([$die dx]) / $dbu}]
set edge_margin 2.0
set tracks_per_slot [expr {int(($die_width - 2 * $edge_margin) / [llength $slots] / $track_pitch)}]
if { $tracks_per_slot < 2 } {
  utl::error FLW 911 "[llength $slots] port slots do not fit on the south edge"
}
set slot_pitch [expr {$tracks_per_slot * $track_pitch}]
set span [expr {([llength $slots] - 1) * $slot_pitch}]
set first_track [expr {round(($die_width - $span) / 2 / $track_pitch)}]
set first_x [expr {$track_offset + $first_track * $track_pitch}]
set south_y [expr {double([$die yMin]) / $dbu}]

set placed 0
for { set i 0 } { $i < [llength $slots] } { incr i } {
  set name [lindex $slots $i]
  if { $name eq "" } {
    continue
  }
  set x [expr {$first_x + $i * $slot_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $south_y] -force_to_die_boundary
  incr placed
}
puts "Pins: $placed ports on the south edge, $slot_pitch um apart on $pin_layer"
