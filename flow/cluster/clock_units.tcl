# Cluster clock units

set block [ord::get_db_block]

# Read the lane's insertion delay
source [file join $::env(REPO_ROOT) flow cluster lane_insertion.tcl]

# Latest rising clock arrival at a pin at one corner, in ps
proc clock_arrival { pin_name corner } {
  set pin [get_pins $pin_name]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "^\\S+ $corner " [$path tag]] && ($latest eq "" || [$path arrival] > $latest) } {
      set latest [$path arrival]
    }
  }
  $paths finish
  if { $latest eq "" } {
    utl::error FLW 995 "no clock arrives at $pin_name at the $corner corner"
  }
  return [expr {$latest * 1e12}]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Escape an odb name for the timer
proc timer_name { name } {
  return [string map {\\ {}} $name]
}

# Collect the register clock pins below a net through buffers and clock gates
proc registers_below { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst getFirstOutput]
      if { [string match ICG* [$master getName]] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [$master isSequential] } {
        lappend found "[timer_name [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Find the lanes' clock pins
set ::lane_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::lane_clock_pins "[$inst getName]/clk"
  }
}

# Target of the top's registers at one corner
proc register_target { corner } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $::lane_clock_pins {
    lappend arrivals [clock_arrival $pin $corner]
  }
  return [expr {[mean $arrivals] + [lane_insertion $corner]}]
}

# Mean arrival at a list of register clock pins
proc arrival_mean { pins corner } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival $pin $corner]
  }
  return [mean $arrivals]
}

# Find the trunk's register roots and taps by name
set register_roots {}
set tap_nets {}
set gate_taps {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [regexp {^clock_registers_([0-9]+)$} $name -> column] } {
    lappend register_roots [list $column $name]
  } elseif { [regexp {^clock_tap_[0-9]+_[0-9]+$} $name] } {
    lappend tap_nets $name
  } elseif { [regexp {^clock_gates_[0-9]+$} $name] } {
    lappend gate_taps $name
  }
}
if { [llength $register_roots] == 0 } {
  utl::error FLW 997 "no clock_registers_* root of the clk trunk found"
}

# Collect the balance units
# A unit is a register tap or a clock gate on a gate tap, each with the
# registers that it clocks.
set ::balance_units [dict create]
foreach tap $tap_nets {
  dict set ::balance_units $tap [registers_below [$block findNet $tap]]
}

# Find the clock gates below each gate tap, through the tap's tree
proc gates_below { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        lappend found [$inst getName]
      } elseif { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}
foreach tap $gate_taps {
  foreach gate [gates_below [$block findNet $tap]] {
    dict set ::balance_units $gate [registers_below [[[$block findInst $gate] findITerm GCLK] getNet]]
  }
}
dict for {unit registers} $::balance_units {
  if { [llength $registers] == 0 } {
    utl::error FLW 996 "no registers found below $unit"
  }
}

# Report each unit and the lanes at every corner
proc report_clock_units { label } {
  sta::worst_slack_cmd max
  foreach corner $::env(CORNERS) {
    set target [register_target $corner]
    set lane_arrivals {}
    foreach pin $::lane_clock_pins {
      lappend lane_arrivals [clock_arrival $pin $corner]
    }
    puts [format "$label: %s lane pins %.1f to %.1f ps, lane insertion %.1f ps, target %.1f ps" $corner \
      [tcl::mathfunc::min {*}$lane_arrivals] [tcl::mathfunc::max {*}$lane_arrivals] [lane_insertion $corner] $target]
    set all {}
    dict for {unit registers} $::balance_units {
      set arrivals {}
      foreach pin $registers {
        lappend arrivals [clock_arrival $pin $corner]
      }
      lappend all {*}$arrivals
      puts [format "$label: %s %s %d registers, %.1f to %.1f ps, mean %.1f ps (%+.1f)" $corner $unit \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] \
        [expr {[mean $arrivals] - $target}]]
    }
    puts [format "$label: %s top registers %.1f to %.1f ps, mean %.1f ps, against the lanes' %.1f ps" $corner \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] $target]
  }
}
