# Cluster clock balance against the lanes

# Find the lanes, the trunk's taps and the registers of each unit
source [file join $::env(REPO_ROOT) flow cluster clock_units.tcl]

# Delay an instance's clock input by one more trunk buffer
proc add_delay_stage { inst_name pin_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $inst_name] getLocation] x y
  set pin [get_pins [timer_name $inst_name]/$pin_name]
  while { [$block findInst clock_delay_[incr ::clock_delay_index]] != "NULL" } {
  }
  set name clock_delay_$::clock_delay_index
  insert_buffer -buffer_cell $::env(CLUSTER_TRUNK_BUFFER) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  incr ::clock_delay_count
  estimate_parasitics -placement
}

# Delay an instance's clock input until the earliest of its units is on time
# A stage is added while every unit below is more than half a stage short. The
# first stage of the run gives the stage delay for the rest.
proc delay_until { inst_name pin_name units target corner } {
  for { set count 0 } { $count < 24 } { incr count } {
    set short {}
    foreach unit $units {
      lappend short [expr {$target - [arrival_mean [dict get $::balance_units $unit] $corner]}]
    }
    if { [tcl::mathfunc::min {*}$short] < $::clock_stage / 2 } {
      return
    }
    add_delay_stage $inst_name $pin_name
    if { !$::clock_stage_measured } {
      set after [expr {$target - [arrival_mean [dict get $::balance_units [lindex $units 0]] $corner]}]
      set ::clock_stage [expr {max(5.0, [lindex $short 0] - $after)}]
      set ::clock_stage_measured 1
    }
  }
}

set ::clock_delay_count 0
set ::clock_delay_index 0
set ::clock_stage 15.0
set ::clock_stage_measured 0
set corner slow
set target [register_target $corner]
puts [format "Clock balance: lane insertion %.1f ps, top registers aimed at %.1f ps (%s)" \
  [lane_insertion $corner] $target $corner]

# Delay each column's register root, each tap and each clock gate in turn
foreach entry [lsort -index 0 -integer $register_roots] {
  lassign $entry column root
  set tap_units [dict create]
  foreach tap [lsearch -all -inline $tap_nets clock_tap_${column}_*] {
    dict set tap_units $tap [list $tap]
  }
  set gate_tap clock_gates_$column
  if { $gate_tap in $gate_taps } {
    dict set tap_units $gate_tap [gates_below [$block findNet $gate_tap]]
  }
  set column_units {}
  dict for {tap units} $tap_units {
    if { $tap ne $gate_tap } {
      lappend column_units {*}$units
    }
  }
  if { [llength $column_units] > 0 } {
    delay_until ${root}_buffer A $column_units $target $corner
  }
  dict for {tap units} $tap_units {
    delay_until ${tap}_buffer A $units $target $corner
    if { $tap eq $gate_tap } {
      foreach gate $units {
        delay_until $gate CLK [list $gate] $target $corner
      }
    }
  }
}
puts [format "Clock balance: %d delay stages of about %.1f ps added" $::clock_delay_count $::clock_stage]

report_clock_units "Clock balance"
