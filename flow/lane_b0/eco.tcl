# Lane B0 spare-gate patch

# Read the final A0 lane
# load_design reads from the results folder, so the base is given relative
# to it.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(LANE_B0_BASE)
load_design $base/6_final.odb $base/6_final.sdc
set block [ord::get_db_block]

proc find_object { kind name } {
  set object [[ord::get_db_block] find$kind $name]
  if { $object eq "NULL" } {
    utl::error FLW 961 "B0 ECO: no [string tolower $kind] $name in the A0 lane"
  }
  return $object
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 962 "B0 ECO: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# Check the A0 stall cone
# The kept compare store_stall_level_reached and the sum store_words_committed
# read nothing in A0, because synthesis folded the level into the issue logic,
# so the floorplan's dead-logic sweep removed them. The stall reaches the
# issue logic through two gates on the same inputs, _0883_ (AOI21) and _0748_
# (AO21), as produces & (rif2 | sc2) & carry2 and its complement, where carry2
# is the carry into bit 2 of store_count + results_in_flight and _0180_ and
# _0184_ are its two inverted factors. These are the frozen A0 synthesis
# names, and each is checked against its expected connections here.
set expected {
  u_execute/_0883_ AOI21x* {A1 u_execute/_0180_ A2 u_execute/_0184_ B u_execute/_0288_ Y u_execute/_0403_}
  u_execute/_0748_ AO21x* {A1 u_execute/_0180_ A2 u_execute/_0184_ B u_execute/_0288_ Y u_execute/_0289_}
  u_execute/_0505_ NAND2x1 {A u_execute/_0179_ B {store_count\[1\]} Y u_execute/_0180_}
  u_execute/_0504_ INVx1 {A u_execute/_0073_ Y u_execute/_0179_}
  u_execute/_0507_ INVx1 {A {store_count\[0\]} Y u_execute/_0182_}
  u_execute/_0747_ AO21x1 {A1 u_execute/_0074_ A2 u_execute/_0178_ B u_execute/_0038_ Y u_execute/_0288_}
  {u_execute/results_in_flight\[0\]$_SDFFE_PN0P_} SDFHx1 {QN u_execute/_0040_}
  {u_execute/results_in_flight\[1\]$_SDFFE_PN0P_} SDFHx1 {QN u_execute/_0073_}
}
foreach {name kind pins} $expected {
  set inst [find_object Inst $name]
  if { ![string match ${kind}_ASAP7_* [[$inst getMaster] getName]] } {
    utl::error FLW 963 "B0 ECO: $name is [[$inst getMaster] getName], not $kind"
  }
  foreach {pin net_name} $pins {
    if { [[pin_net $inst $pin] getName] ne $net_name } {
      utl::error FLW 964 "B0 ECO: $name/$pin is on [[pin_net $inst $pin] getName], not $net_name"
    }
  }
}
set consumers [list [find_object Inst u_execute/_0883_] [find_object Inst u_execute/_0748_]]
puts "B0 ECO: A0 stall cone found"

# Remember every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pick the nearest free spares
# A spare is free while all its data inputs hang on its cluster's tie net.
proc is_free_spare { inst } {
  if { ![regexp {^spare_\w+_\d+$} [$inst getName]] } {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match spare_*_tied [$net getName]] } {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

set used {}
proc take_spare { kind x y } {
  upvar 1 used used
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getName] in $used || ![string match ${kind}_ASAP7_* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![is_free_spare $inst] } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 965 "B0 ECO: no free $kind spare left"
  }
  lappend used [$best getName]
  puts [format "B0 ECO: spare %s (%s) %.2f um from the consumers" [$best getName] $kind \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

set consumer_x 0
set consumer_y 0
foreach consumer $consumers {
  lassign [$consumer getLocation] x y
  set consumer_x [expr {$consumer_x + $x / [llength $consumers]}]
  set consumer_y [expr {$consumer_y + $y / [llength $consumers]}]
}
set low_spare [take_spare NAND2x1 $consumer_x $consumer_y]
set carry_spare [take_spare OAI21x1 $consumer_x $consumer_y]

# Record the nets whose pins change
set touched [dict create]
proc touch { net } {
  upvar 1 touched touched
  dict set touched [$net getName] $net
}
proc move_pin { inst pin net } {
  upvar 1 touched touched
  set iterm [$inst findITerm $pin]
  # Lift dont_touch for the edit only, because odb refuses it on spares
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  puts "B0 ECO: [$inst getName]/$pin to [$net getName]"
}

# Build the B0 carry from spares
# With one entry free the stall level is 7, which is the A0 compare with a
# carry-in of 1. Its carry into bit 2 is rif1 & sc1 | (rif1 | sc1) & (rif0 | sc0),
# so the consumers' factor _0184_ becomes !((rif1 | sc1) & (rif0 | sc0)).
set low_any [odb::dbNet_create $block u_execute/store_stall_b0_low_any]
set carry_factor [odb::dbNet_create $block u_execute/store_stall_b0_carry]
move_pin $low_spare A [find_object Net u_execute/_0040_]
move_pin $low_spare B [find_object Net u_execute/_0182_]
move_pin $low_spare Y $low_any
move_pin $carry_spare A1 [find_object Net u_execute/_0179_]
move_pin $carry_spare A2 [find_object Net {store_count\[1\]}]
move_pin $carry_spare B $low_any
move_pin $carry_spare Y $carry_factor

# Move both consumers onto the B0 carry
# The A0 factor _0184_ is then read by nothing, and its driver stays in place.
foreach consumer $consumers {
  move_pin $consumer A2 $carry_factor
}

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] ||
       [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    incr changed
  }
}
if { $changed > 0 || [dict size $cells_before] != [llength [$block getInsts]] } {
  utl::error FLW 966 "B0 ECO: $changed cells added, moved or resized"
}
puts "B0 ECO: [dict size $cells_before] cells unchanged"

# Drop the wires of the touched nets
set list_file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list_file $name
}
close $list_file
puts "B0 ECO: [dict size $touched] nets to route: [join [dict keys $touched] {, }]"

# Save the patched lane for the held routing
write_db $::env(RESULTS_DIR)/5_4_eco_patched.odb
write_def $::env(RESULTS_DIR)/5_4_eco_patched.def
