# Cluster B0 spare-gate patch

# Read the final A0 cluster
# load_design reads from the results folder, so the base is given relative
# to it.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(CLUSTER_B0_BASE)
load_design $base/6_final.odb $base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes 8
set dma $lanes
set banks [expr {2 * $lanes}]
set requesters [expr {$lanes + 1}]

proc fail { message } {
  utl::error FLW 981 "B0 ECO: $message"
}

proc find_object { kind name } {
  set object [[ord::get_db_block] find$kind $name]
  if { $object eq "NULL" } {
    fail "no [string tolower $kind] $name in the A0 cluster"
  }
  return $object
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc range { count } {
  set values {}
  for { set value 0 } { $value < $count } { incr value } {
    lappend values $value
  }
  return $values
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Walk back through buffers to the net that a logic cell drives
proc buffer_root { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Collect the leaf inputs of an OR tree, through buffers
proc or_leaves { net } {
  set driver [driver_of $net]
  if { $driver eq "" } {
    return [list [$net getName]]
  }
  set inst [$driver getInst]
  if { ![is_buffer $inst] && ![regexp {^OR[2-5]x} [[$inst getMaster] getName]] } {
    return [list [$net getName]]
  }
  set leaves {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend leaves {*}[or_leaves [$iterm getNet]]
    }
  }
  return $leaves
}

# Sort the loads of a head_valid register's output
# An arbiter load reaches only the bank request gates of its requester,
# through buffers. A scan load reaches only scan inputs, through hold
# buffers. Any other reader stops the patch.
proc load_leaves { iterm } {
  set inst [$iterm getInst]
  if { [is_buffer $inst] } {
    set leaves {}
    foreach load [[output_net $inst] getITerms] {
      if { [$load isInputSignal] } {
        lappend leaves {*}[load_leaves $load]
      }
    }
    return $leaves
  }
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return [list scan]
  }
  set output [output_net $inst]
  if { [string match NOR2x* [[$inst getMaster] getName]] && $output ne ""
       && [regexp {^u_xbar_request/bank_request\\?\[([0-9]+)\\?\]$} [$output getName] -> index] } {
    return [list "request $index"]
  }
  return [list "other [$inst getName]/[[$iterm getMTerm] getName]"]
}

# Find each requester's head_valid register
set head_registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_xbar_request/head_valid\\?\[([0-9]+)\\?\]} [$inst getName] -> requester] } {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      fail "[$inst getName] is [[$inst getMaster] getName], not a scan flop"
    }
    dict set head_registers $requester $inst
  }
}
if { [dict size $head_registers] != $requesters } {
  fail "[dict size $head_registers] head_valid registers, $requesters expected"
}

# Sort each lane's head_valid loads
# The register has only QN, so its net carries !head_valid, and each bank
# request is NOR2(!head_valid, !bank_onehot) for bank_request[bank * 9 + r].
set arbiter_loads [dict create]
for { set requester 0 } { $requester < $requesters } { incr requester } {
  set register [dict get $head_registers $requester]
  set head_net [[$register findITerm QN] getNet]
  set moved {}
  set requests {}
  set scan 0
  foreach iterm [$head_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set leaves [load_leaves $iterm]
    set kinds [lsort -unique [lmap leaf $leaves {lindex $leaf 0}]]
    if { $kinds eq "request" } {
      lappend moved $iterm
      lappend requests {*}[lmap leaf $leaves {lindex $leaf 1}]
    } elseif { $kinds eq "scan" } {
      incr scan
    } else {
      fail "[$head_net getName] has a reader that is neither an arbiter nor a scan input: $leaves"
    }
  }
  set expected [lmap bank [range $banks] {expr {$bank * $requesters + $requester}}]
  if { [lsort -integer $requests] ne $expected } {
    fail "head_valid\[$requester\] reaches bank requests [lsort -integer $requests], not $expected"
  }
  dict set arbiter_loads $requester $moved
  puts [format "B0 ECO: head_valid\[%d\] on %s at (%.2f, %.2f), %d arbiter loads to %d bank requests, %d scan loads" \
    $requester [$head_net getName] {*}[lmap value [$register getLocation] {microns $value}] \
    [llength $moved] [llength $requests] $scan]
}

# Find the DMA's grant and the reset
# The credit register takes head_granted[8] and the reset through one AND.
# The grant is the OR tree of bank_grant[bank * 9 + 8], and the reset is the
# buffered core reset, tapped where its buffer lies nearest the DMA head.
# Synthesis named the DMA's grant of each bank after the bank port
# grant_requester[bank * 4 + 3], because only requester 8 sets bit 3.
set credit [find_object Inst "u_xbar_request/req_credit\\\[$dma\\\]\$_SDFF_PN0_"]
set credit_gate [[driver_of [[$credit findITerm D] getNet]] getInst]
set grant ""
set reset_root ""
foreach iterm [$credit_gate getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
    continue
  }
  set root [buffer_root [$iterm getNet]]
  set grant_banks {}
  foreach leaf [or_leaves $root] {
    if { [regexp {^u_xbar_request/bank_grant\\?\[([0-9]+)\\?\]$} $leaf -> index]
         && $index % $requesters == $dma } {
      lappend grant_banks [expr {$index / $requesters}]
    } elseif { [regexp {^grant_requester\\?\[([0-9]+)\\?\]$} $leaf -> index] && $index % 4 == 3 } {
      lappend grant_banks [expr {$index / 4}]
    } else {
      lappend grant_banks $leaf
    }
  }
  if { [lsort $grant_banks] eq [lsort [range $banks]] } {
    set grant $root
  } else {
    set reset_root $root
  }
}
if { $grant eq "" || $reset_root eq "" || [$reset_root getName] ne "core_rst_n" } {
  fail "[$credit_gate getName] does not read head_granted\[$dma\] and core_rst_n"
}
set dma_head [dict get $head_registers $dma]
set reset_taps {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [buffer_root $net] eq $reset_root } {
    lappend reset_taps $net
  }
}

# Take the reset tap whose buffer lies nearest a cell
# Each force copy takes its own tap. One tap for all four copies put 332 ps
# of slew on the farthest copy's pin in cluster-b0-eco-2.
proc nearest_reset { inst } {
  set best ""
  set best_distance 0
  foreach net $::reset_taps {
    set distance [distance [[driver_of $net] getInst] $inst]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  puts [format "B0 ECO: reset tap %s, driven at %.2f um from %s" [$best getName] $best_distance [$inst getName]]
  return $best
}
set reset [nearest_reset $dma_head]
puts [format "B0 ECO: head_granted\[%d\] is %s, driven at %.2f um from the DMA head" $dma [$grant getName] \
  [distance [[driver_of $grant] getInst] $dma_head]]

# Remember every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Collect the free spares
# A spare is free while all its data inputs hang on its group's tie net.
set free_spares {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_\w+_\d+$} [$inst getName]] } {
    continue
  }
  set inputs 0
  set free 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match spare_*_tied [$net getName]] } {
      set free 0
    }
  }
  if { $free && $inputs > 0 } {
    lappend free_spares $inst
  }
}
puts "B0 ECO: [llength $free_spares] free spares"

# Take the nearest free spare of a kind to a list of cells
proc take_spare { kind targets purpose {group spare_*} } {
  upvar #0 free_spares free_spares
  set x 0
  set y 0
  foreach target $targets {
    lassign [$target getLocation] target_x target_y
    set x [expr {$x + $target_x / [llength $targets]}]
    set y [expr {$y + $target_y / [llength $targets]}]
  }
  set best ""
  set best_distance 0
  foreach inst $free_spares {
    if { ![string match ${kind}_ASAP7_* [[$inst getMaster] getName]] || ![string match $group [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [microns [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    fail "no free $kind spare left for $purpose"
  }
  set free_spares [lsearch -all -inline -not -exact $free_spares $best]
  puts [format "B0 ECO: spare %s (%s) for %s, %.2f um from %s" [$best getName] $kind $purpose \
    $best_distance [join [lmap target $targets {$target getName}] " and "]]
  return $best
}

# Record the nets whose pins change
set touched [dict create]
proc touch { net } {
  upvar #0 touched touched
  dict set touched [$net getName] $net
}
proc move_pin { iterm net } {
  # Lift dont_touch for the edit only, because odb refuses it on spares
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}
proc connect { inst pin net } {
  move_pin [$inst findITerm $pin] $net
  puts "B0 ECO: [$inst getName]/$pin to [$net getName]"
}
proc new_net { name } {
  if { [[ord::get_db_block] findNet $name] ne "NULL" } {
    fail "net $name is in the A0 cluster already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Find or make a spare flop's output net
# A flop that no scan chain took yet has no net on QN.
proc flop_output { flop name } {
  set net [[$flop findITerm QN] getNet]
  if { $net eq "NULL" } {
    set net [new_net $name]
    connect $flop QN $net
  }
  touch $net
  return $net
}

# Copy dma_force beside each pair of lanes
# The force starts as early as head_valid and runs the same arbitration
# path, so each pair of lanes takes its own copy from the spare force flop
# that A0 placed beside their head_valid registers. A copy's D takes the
# complement of the next state, so that its QN gives dma_force itself, and
# each copy has its own next-state NAND3 of dma_lost, the reset and
# count == 3. On cluster-route-5 one shared next-state gate left the copies
# 30 ps short (run cluster-b0-eco-1).
set forces [dict create]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set registers [lmap lane $pair {dict get $head_registers $lane}]
  set force [take_spare SDFHx1 $registers "dma_force of lanes [join $pair { and }]" spare_force_*]
  set force_gate [take_spare NAND3x1 [list $force] "dma_force next of lanes [join $pair { and }]"]
  set force_net [flop_output $force u_xbar_request/dma_force_[lindex $pair 0]]
  set force_next_n [new_net u_xbar_request/dma_force_next_n_[lindex $pair 0]]
  connect $force_gate Y $force_next_n
  connect $force D $force_next_n
  foreach lane $pair {
    dict set forces $lane [list $force $force_gate $force_net]
  }
}

# Hold each lane's requests in the forced cycle
# head_request is head_valid & !dma_force, and the arbiters read its
# complement, !head_valid | dma_force. The A0 net carries !head_valid, so
# one spare OR2 of that net and the force copy gives it.
foreach lane [range $lanes] {
  set register [dict get $head_registers $lane]
  set head_net [[$register findITerm QN] getNet]
  set gate [take_spare OR2x2 [list $register] "head_request\[$lane\]"]
  set request_n [new_net u_xbar_request/head_request_${lane}_n]
  connect $gate A $head_net
  connect $gate B [lindex [dict get $forces $lane] 2]
  connect $gate Y $request_n
  foreach iterm [dict get $arbiter_loads $lane] {
    move_pin $iterm $request_n
  }
  puts "B0 ECO: [llength [dict get $arbiter_loads $lane]] arbiter loads of head_valid\[$lane\] to [$request_n getName]"
}

# Take the loss counter's registers beside the DMA head
set count_low [take_spare SDFHx1 [list $dma_head] "dma_loss_count\[0\]"]
set count_high [take_spare SDFHx1 [list $dma_head] "dma_loss_count\[1\]"]
set count_low_n [flop_output $count_low u_xbar_request/dma_loss_count_0_n]
set count_high_n [flop_output $count_high u_xbar_request/dma_loss_count_1_n]

# Count the DMA's losses
# The count registers hold the count as it is, so their QN pins give the
# complements. clear is !(rst_n & dma_lost), and each next state is
# NOR2(clear, x) for x = count0 and count0 == count1. dma_lost reaches the
# four force copies across the spine, so it takes an x2 NOR2.
set lost [new_net u_xbar_request/dma_lost]
set clear [new_net u_xbar_request/dma_count_clear]
set count_low_q [new_net u_xbar_request/dma_loss_count_0]
set count_same [new_net u_xbar_request/dma_loss_count_same]
set count_three [new_net u_xbar_request/dma_loss_count_3]
set count_low_next [new_net u_xbar_request/dma_loss_count_0_next]
set count_high_next [new_net u_xbar_request/dma_loss_count_1_next]

set dma_head_net [[$dma_head findITerm QN] getNet]
set gate [take_spare NOR2x2 [list $dma_head] dma_lost]
connect $gate A $dma_head_net
connect $gate B $grant
connect $gate Y $lost
set gate [take_spare NAND2x1 [list $dma_head] dma_count_clear]
connect $gate A $lost
connect $gate B $reset
connect $gate Y $clear
set gate [take_spare NOR2x1 [list $count_low] "dma_loss_count\[0\]"]
connect $gate A $count_low_n
connect $gate Y $count_low_q
set gate [take_spare NOR2x1 [list $count_low] "dma_loss_count\[0\] next"]
connect $gate A $clear
connect $gate B $count_low_q
connect $gate Y $count_low_next
set gate [take_spare XOR2x1 [list $count_high] "dma_loss_count_same"]
connect $gate A $count_low_q
connect $gate B $count_high_n
connect $gate Y $count_same
set gate [take_spare NOR2x1 [list $count_high] "dma_loss_count\[1\] next"]
connect $gate A $clear
connect $gate B $count_same
connect $gate Y $count_high_next
set gate [take_spare NOR2x1 [list $count_high] "dma_loss_count_3"]
connect $gate A $count_low_n
connect $gate B $count_high_n
connect $gate Y $count_three
connect $count_low D $count_low_next
connect $count_high D $count_high_next

# Finish each copy's next state
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set force_gate [lindex [dict get $forces [lindex $pair 0]] 1]
  connect $force_gate A $lost
  connect $force_gate B [nearest_reset $force_gate]
  connect $force_gate C $count_three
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
  fail "$changed cells added, moved or resized"
}
puts "B0 ECO: [dict size $cells_before] cells unchanged, [llength $free_spares] spares left free"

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

# Save the patched cluster for the held routing
write_db $::env(RESULTS_DIR)/5_4_eco_patched.odb
write_def $::env(RESULTS_DIR)/5_4_eco_patched.def
