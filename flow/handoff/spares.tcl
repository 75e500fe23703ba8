# Spare cell list

# Read the final database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell free spares from used ones
# A spare is free while each of its data inputs is driven by a tie cell, as
# the project's target check counts them. Clock, scan enable and scan input
# stay on their nets in a free spare flop.
set free 0
set used 0
set instances 0
set lines [list "name,master,x_um,y_um,state"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if { [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
    incr instances
  }
  if { ![regexp {^spare_\w+_\d+$} [$inst getName]] } {
    continue
  }
  set state free
  set data_inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    incr data_inputs
    set net [$iterm getNet]
    set drivers {}
    if { $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lappend drivers [[$other getInst] getMaster]
        }
      }
    }
    if { [llength $drivers] != 1 || [[lindex $drivers 0] getType] ni {CORE_TIEHIGH CORE_TIELOW} } {
      set state used
    }
  }
  if { $data_inputs == 0 } {
    set state used
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $state]
  incr $state
}
set path $::env(HANDOFF_SPARES)
file mkdir [file dirname $path]
set file [open $path w]
puts $file [join $lines "\n"]
close $file
puts [format "Handoff: %d free and %d used spares of %d instances (%.2f%% free) in %s" \
  $free $used $instances [expr {100.0 * $free / $instances}] $path]
