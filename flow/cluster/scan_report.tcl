# Scan chain report

set ::failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# Write the report and give the verdict
proc write_report { lines } {
  set report [open $::env(SCAN_REPORT_FILE) w]
  puts $report [join $lines "\n"]
  close $report
  if { $::failures > 0 } {
    puts "Scan report: FAIL ($::failures problems)"
    exit 1
  }
  puts "Scan report: PASS, written to $::env(SCAN_REPORT_FILE)"
}

# Follow a net back to its input port through buffers, inverters and clock gates
proc input_port_of { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Find the next chain element on a net
# The search passes buffers and inverters and stops at a scan input, a block's
# scan input or a scan output port. It returns the element and the number of
# inverters on the way, and more than one element is an error.
proc next_links { net } {
  set found {}
  set pending [list [list $net 0]]
  set visited 0
  while { [llength $pending] > 0 && $visited < 10000 } {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    incr visited
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        if { [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain] } {
          lappend found [list block "[$inst getName] $chain" $inverters]
        }
      } elseif { [string match SDFH* [$master getName]] } {
        if { $pin eq "SI" } {
          lappend found [list flop $inst $inverters]
        }
      } elseif { [regexp {^(BUF|HB)} [$master getName]] } {
        lappend pending [list [[$inst getFirstOutput] getNet] $inverters]
      } elseif { [regexp {^INV} [$master getName]] } {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

# Trace every chain of a block from scan_in to scan_out
# Block chains are counted from the lengths given for them. The result holds,
# for each chain, its flops, inversions, end flop and the lanes it passes.
proc trace_chains { block block_chains } {
  set result [dict create]
  set chain 0
  set seen [dict create]
  while { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set last ""
    set passes {}
    set path {}
    set end ""
    for { set step 0 } { $step < 100000 } { incr step } {
      if { $net == "NULL" } {
        fail "chain $chain is open after [expr {$last eq "" ? "its port" : [$last getName]}]"
        break
      }
      set links [next_links $net]
      if { [llength $links] != 1 } {
        fail "chain $chain has [llength $links] successors after\
          [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        break
      }
      lassign [lindex $links 0] kind element inverters
      incr inversions $inverters
      if { $kind eq "port" } {
        set end $element
        break
      } elseif { $kind eq "block" } {
        lassign $element inst_name block_chain
        if { ![dict exists $block_chains $block_chain] } {
          fail "chain $chain enters $inst_name at scan_in\[$block_chain\], whose length is not known"
          break
        }
        lassign [dict get $block_chains $block_chain] block_flops block_inversions
        incr flops $block_flops
        incr inversions $block_inversions
        lappend passes "$inst_name/$block_chain"
        set net [[[$block findInst $inst_name] findITerm "scan_out\[$block_chain\]"] getNet]
      } else {
        if { [dict exists $seen [$element getName]] } {
          fail "chain $chain loops back to [$element getName]"
          break
        }
        dict set seen [$element getName] $chain
        incr flops
        incr inversions
        set last $element
        lappend path $element
        set net [[$element findITerm QN] getNet]
      }
    }
    dict set result $chain [list $flops [expr {$inversions % 2}] $last $passes $end $path]
    incr chain
  }
  set total 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr total
      if { ![dict exists $seen [$inst getName]] } {
        fail "[$inst getName] is on no chain"
      }
    }
  }
  return $result
}

# Trace the lane's own chains
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(SCAN_REPORT_LANE_DB)
set lane_block [[$lane_db getChip] getBlock]
set lane_chains [dict create]
set lane_lines {}
set lane_flops {}
dict for {chain entry} [trace_chains $lane_block {}] {
  lassign $entry flops inverting last passes end path
  if { $end ne "scan_out\[$chain\]" } {
    fail "lane chain $chain ends at '$end'"
  }
  dict set lane_chains $chain [list $flops $inverting]
  puts [format "Scan report: lane chain %d holds %d flops%s" $chain $flops [expr {$inverting ? ", inverting" : ""}]]
  lappend lane_lines [format "chain %d: scan_in\[%d\] to %s, %d flops, %s, last flop %s" \
    $chain $chain $end $flops [expr {$inverting ? "inverting" : "not inverting"}] \
    [expr {$last eq "" ? "none" : [$last getName]}]]
  lappend lane_flops {*}$path
}

# Report the lane alone for its hand-off
# The shift clock and the scan enable are the ports that every chain flop's
# clock and scan enable lead back to. The test mode ports are the others that
# the written shift constraints hold, so the report agrees with that view.
if { [info exists ::env(SCAN_REPORT_LEVEL)] && $::env(SCAN_REPORT_LEVEL) eq "lane" } {
  foreach pin {CLK SE} {
    set ports [dict create]
    foreach inst $lane_flops {
      dict incr ports [input_port_of [[$inst findITerm $pin] getNet]]
    }
    if { [dict size $ports] != 1 || [lindex [dict keys $ports] 0] eq "" } {
      fail "the chain flops' $pin pins lead back to '[dict keys $ports]', not to one port"
    }
    set control_port($pin) [lindex [dict keys $ports] 0]
  }

  # Read the held ports of the shift constraints
  set held [dict create]
  set sdc [open $::env(SCAN_REPORT_SHIFT_SDC)]
  foreach line [split [read $sdc] "\n"] {
    if { [regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]$} $line -> value port] } {
      dict set held $port $value
    }
  }
  close $sdc
  if { ![dict exists $held $control_port(SE)] || [dict get $held $control_port(SE)] ne "1" } {
    fail "the shift constraints do not hold the scan enable $control_port(SE) at 1"
  }
  set test_ports [dict remove $held $control_port(SE)]
  if { [dict size $test_ports] == 0 } {
    fail "the shift constraints hold no test mode port"
  }

  # List the scan controls after the chains
  set flops [llength $lane_flops]
  set controls [list "shift clock: $control_port(CLK), at all $flops chain flops" \
    "scan enable: $control_port(SE), held at 1 while shifting, at all $flops chain flops"]
  dict for {port value} $test_ports {
    lappend controls "test mode: $port, held at $value while shifting"
  }
  foreach line $controls {
    puts "Scan report: $line"
  }
  write_report [concat $lane_lines $controls]
  exit
}

# Trace the cluster's chains through the lanes
read_db $::env(SCAN_REPORT_DB)
set block [ord::get_db_block]
set lines {}
set link_chain [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]] - 1}]
dict for {chain entry} [trace_chains $block $lane_chains] {
  lassign $entry flops inverting last passes end path
  if { $end ne "scan_out\[$chain\]" } {
    fail "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if { $last ne "" && ([string match *sync_stage* [$last getName]] || [string match u_reset/* [$last getName]]) } {
    fail "chain $chain ends on the synchronizer flop [$last getName]"
  }

  # Check the clock domain and the lane of each chain
  set domain [expr {$chain == $link_chain ? "link_clk" : "clk"}]
  set top_flops [llength $path]
  foreach inst $path {
    set port [input_port_of [[$inst findITerm CLK] getNet]]
    if { $port ne $domain } {
      fail "chain $chain holds [$inst getName] of '$port', not $domain"
    }
  }
  if { $chain != $link_chain && $passes ne [lmap index {0 1 2 3} {string cat "u_lane$chain/$index"}] } {
    fail "chain $chain passes '$passes', not u_lane$chain's four chains in order"
  }
  set line [format "chain %d: scan_in\[%d\] to %s, %d flops (%d in the lane, %d at the top), %s, last flop %s" \
    $chain $chain $end $flops [expr {$flops - $top_flops}] $top_flops \
    [expr {$inverting ? "inverting" : "not inverting"}] [expr {$last eq "" ? "none" : [$last getName]}]]
  puts "Scan report: $line"
  lappend lines $line
}

write_report $lines
