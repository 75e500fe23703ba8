# Flat timing of the cluster

set script [file normalize [info script]]
set repository [file dirname [file dirname $script]]

# Take a setting from the environment
proc setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}
set lane_out [file normalize [setting FLAT_LANE_OUT $repository/build/signoff/lane]]
set cluster_out [file normalize [setting FLAT_CLUSTER_OUT $repository/build/signoff/cluster]]
set constraints_dir [file normalize [setting FLAT_CONSTRAINTS $repository/flow/constraints]]

# Run each mode and corner in a session of its own
# With several corners loaded, clock latencies and views mix the corners, so
# this session only starts one sta session a pair and collects the verdicts.
if { ![info exists ::env(FLAT_CORNER)] } {
  set failed 0
  set summary {}
  foreach corner [setting FLAT_CORNERS "slow fast typical"] {
    foreach mode [setting FLAT_MODES "func shift"] {
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      set session [open "|sta -no_init -no_splash -threads 2 -exit $script 2>@1" r]
      set verdict "flat_timing $mode $corner: FAIL (no verdict)"
      while { [gets $session line] >= 0 } {
        puts $line
        flush stdout
        if { [regexp "^flat_timing $mode $corner: (PASS|FAIL) " $line] } {
          set verdict $line
        }
      }
      if { [catch { close $session }] || ![string match "*: PASS (*" $verdict] } {
        set failed 1
      }
      lappend summary $verdict
    }
  }
  puts "\n[join $summary \n]"
  if { $failed } {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode [setting FLAT_MODE func]
puts "flat_timing $mode $corner: lane from $lane_out, cluster from $cluster_out"

proc stop { message } {
  puts "error: $message"
  puts "flat_timing $::mode $::corner: FAIL (could not run)"
  exit 2
}

# Pick the corner's cell libraries
set corner_tags {slow SS fast FF typical TT}
if { ![dict exists $corner_tags $corner] } {
  stop "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  lappend libraries \
    $library_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib \
    $library_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}

# Take the SRAMs' typical view at every corner, as the lane flow does
lappend libraries $library_dir/fakeram7_256x32.lib $library_dir/fakeram7_128x64.lib

# Check every input before reading any
set lane_netlist $lane_out/layout/final.v
set cluster_netlist $cluster_out/layout/final.v
set lane_spef $lane_out/parasitics/$tag.spef
set cluster_spef $cluster_out/parasitics/$tag.spef
set sdc $constraints_dir/cluster_$mode.sdc
foreach path [concat $libraries [list $lane_netlist $cluster_netlist $lane_spef $cluster_spef $sdc]] {
  if { ![file isfile $path] } {
    stop "$path not found"
  }
}

# Keep the platform's warnings on output-port timing groups out of the log
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Link the top with the lane as a module
puts "read: $lane_netlist"
read_verilog $lane_netlist
puts "read: $cluster_netlist"
read_verilog $cluster_netlist
if { ![link_design vpu_cluster] } {
  stop "vpu_cluster does not link"
}

# Refuse black boxes other than physical-only cells
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst cell] name]] } {
    lappend black_boxes [get_full_name $inst]
  }
}
set lanes [get_cells -filter "ref_name == vpu_lane" *]
puts "design: [sta::network_leaf_instance_count] leaf cells, [llength $lanes] lanes, [llength $black_boxes] without Liberty"
if { [llength $black_boxes] > 0 } {
  stop "cells without Liberty, first [lrange $black_boxes 0 4]"
}
if { [llength $lanes] == 0 } {
  stop "no vpu_lane instance in vpu_cluster"
}

# Annotate the top and each lane copy
puts "read: $cluster_spef"
read_spef $cluster_spef
foreach lane $lanes {
  puts "read: $lane_spef for [get_full_name $lane]"
  read_spef -path [get_full_name $lane] $lane_spef
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  stop "unreadable parasitic annotation report: $annotation"
}

# Keep the drivers of timed nets among those not fully annotated
# Tie cells and drivers without loads have no delay to annotate.
set timed {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    stop "driver $name of the annotation report not found"
  }
  if { ![$pin is_top_level_port] && [regexp {^TIE(HI|LO)} [[[$pin instance] cell] name]] } {
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      incr loads
    }
  }
  $connected finish
  if { $loads > 0 } {
    lappend timed $name
  }
}
puts "parasitics: $unannotated unannotated and $partial partially unannotated drivers, [llength $timed] of them on timed nets"
if { [llength $timed] > 0 } {
  puts "unannotated: [join [lrange $timed 0 19] {, }]"
  puts "flat_timing $mode $corner: FAIL (parasitics incomplete)"
  exit 1
}

# Read the mode's constraints with propagated clocks
puts "read: $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs by 10%, because their Liberty is typical only
# The lane's own constraints set this, and the cluster's never see the SRAMs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Report the figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_tns [total_negative_slack -min]
if { abs($setup_wns) > 1e20 || abs($hold_worst) > 1e20 } {
  stop "no constrained path"
}
puts [format "setup: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold: worst %.1f ps, TNS %.1f ps" $hold_worst $hold_tns]

# Report the worst paths across a lane boundary
set boundary [get_pins -of_objects $lanes]
puts "crossing: worst setup paths through the [llength $boundary] lane pins"
report_checks -through $boundary -path_delay max -group_path_count 5 -format end
report_checks -through $boundary -path_delay max -fields {fanout capacitance slew}
puts "crossing: worst hold paths through the lane pins"
report_checks -through $boundary -path_delay min -group_path_count 5 -format end
report_checks -through $boundary -path_delay min -fields {fanout capacitance slew}

# List the misses
if { $setup_wns < 0 } {
  puts "misses: setup"
  report_checks -path_delay max -slack_max 0 -group_path_count 50 -format end
}
if { $hold_worst < 0 } {
  puts "misses: hold"
  report_checks -path_delay min -slack_max 0 -group_path_count 50 -format end
}

set figures [format "setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_worst $hold_tns]
if { $setup_wns < 0 || $hold_worst < 0 } {
  puts "flat_timing $mode $corner: FAIL ($figures)"
  exit 1
}
puts "flat_timing $mode $corner: PASS ($figures)"
