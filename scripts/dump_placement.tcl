# Placement dump for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each instance under its top-level unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set group macro
  } elseif { [string match "TAP*" [$master getName]] || [string match "FILLER*" [$master getName]]
             || [string match "DECAP*" [$master getName]] || [string match "PHY_*" [$inst getName]] } {
    continue
  } else {
    set name [$inst getName]
    set group [lindex [split $name "/."] 0]
    if { ![string match "u_*" $group] } {
      set group glue
    }
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the pins
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "picture: dumped [llength [$block getInsts]] instances"
