# Timing ECO on the routed database
#
# The routed nets are extracted, slew, capacitance, setup and hold are
# repaired on those parasitics, the new cells are legalized with every
# other cell locked, the global routes of the changed nets are updated, and
# the detailed router routes the block again along the updated guides.
# A level without eco_route_iterations passes its routed database on as it
# is. eco_reroute chooses what is routed again:
#   (unset)   the changed nets globally, then every net in detail from no
#             wires along the guides, in this session. Starting the router
#             from the routed wires failed on an early partition build (run
#             E15): it assigned tracks to every net again over the old
#             wires, found 2.4 million violations in its first pass and
#             stopped on broken connectivity.
#   full      every net again, globally with the set-up of the global-route
#             stage and then in detail: at the top, an incremental global
#             route started after 710 hold buffers ran 45 minutes on one
#             thread and stopped with GRT-0232 (T20), where a full one takes
#             two. Routing only the changed nets around the wires of the
#             rest failed at the top too (T24i): the incremental global
#             route, started before the edits and given the level's
#             congestion arguments, took 45 minutes on one thread, and the
#             detailed router, started from the kept wires in a session of
#             its own, found 505,718 violations a tenth of the way into its
#             first pass, as in E15, and was stopped.
# With full, the repaired database is saved without routing
# (5_3_eco_unrouted) and flow/eco_route.tcl routes it in a session of its
# own.

source flow/common.tcl
source flow/route_setup.tcl
load_database 5_2_route {ss ff}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

if {![info exists eco_route_iterations]} {
  puts "No ECO for this level; the routed database is passed on"
  save_stage 5_3_eco
  exit
}

source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer value} $route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]

# Extracted parasitics
# One extraction serves both corners: the kit's extraction rules have one
# corner. Each net is reduced as it is read back, since the resizer
# estimates again every net without a reduced model of its own. On P15b's
# routed database this reading gave sign-off's figures: 77 slow pins
# (worst 0.4076 ns), setup +1.4 ps at SS, hold -9.2 ps at FF (run E15).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {ss ff} {
  read_spef -reduce -corner $corner $build/5_3_eco_before.spef
}
report_parasitic_annotation

# Figures: slew and capacitance at SS, setup at SS and hold at FF
proc report_figures {label} {
  global reports
  set figures {}
  foreach check {max_slew max_capacitance} {
    set path $reports/5_3_eco_${check}_$label.rpt
    report_check_types -$check -violators -corner ss > $path
    set count 0
    set worst 0.0
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[string match *VIOLATED* $line]} {
        incr count
        set worst [expr {max($worst, abs([lindex $line 3]))}]
      }
    }
    close $file
    dict set figures ${check}_count $count
    dict set figures ${check}_worst $worst
  }
  dict set figures setup_wns [worst_slack -max -corner ss]
  dict set figures setup_tns [total_negative_slack -max -corner ss]
  dict set figures hold_wns [worst_slack -min -corner ff]
  dict set figures hold_tns [total_negative_slack -min -corner ff]
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/5_3_eco_setup_$label.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/5_3_eco_hold_ff_$label.rpt
  puts [format "Figures %s: slew %d pins (worst slack %.1f ps), capacitance %d pins, setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
    $label [dict get $figures max_slew_count] [dict get $figures max_slew_worst] [dict get $figures max_capacitance_count] \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
  return $figures
}

# Every signal net's pins with their cell, place and orientation
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [report_figures before]
set pins_before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Every signal net's wires
proc clear_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Wires cleared from $cleared nets"
}

# Every net routed globally without its wires, set up as in the
# global-route stage (flow/route_setup.tcl)
proc full_global_route {report} {
  global min_routing_layer max_routing_layer min_clock_layer
  clear_wires
  set grt_args [route_setup]
  pin_access
  global_route -congestion_report_file $report -verbose {*}$grt_args
  route_restore
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# Clock taps on the routed wires
# Where the level asks for it (eco_tap_correction), each macro's clock pin
# is measured again on the extracted wires, and pads beside the pin are
# taken away or added once, so that the pin lands nearest its target, as
# the clock-tree stage did on estimated wires. On T24 the routed branch of
# partition 0 ran over M7 beside the wires that cross the partition, and its
# two long nets took 350 ps at SS against 219 ps estimated: the pin arrived
# 25 ps before its registers where 210 ps was set, and the partition's
# inputs missed hold by up to 126 ps at FF. The pads' own arrivals on the
# extracted wires give the choice: a pin without k pads arrives as the k-th
# pad's input does, plus the wire from the last pad to the pin. Estimating
# the changed nets here crashes the estimator (signal 11 in
# computeAverageCutResistance), so they are estimated after the repair,
# with the other changed nets.
set full_reroute [expr {[info exists eco_reroute] && $eco_reroute eq "full"}]
proc correct_pads {inst target} {
  global tap_pad_tolerance_ps tap_pad_delay_ps pad_master
  set arrival [macro_clock_arrival $inst]
  set error [expr {$arrival - $target}]
  if {abs($error) <= $tap_pad_tolerance_ps} {
    return [list 0 $arrival]
  }
  # The pads from the pin back, with the arrivals at their input and output
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match tap_pad_* [$driver getName]]} break
    set name [$driver getName]
    lappend chain [list [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise]]
    set net [[$driver findITerm A] getNet]
  }
  if {$error > 0} {
    if {![llength $chain]} {
      return [list 0 $arrival]
    }
    set wire [expr {$arrival - [lindex $chain 0 1]}]
    set best 0
    set best_arrival $arrival
    for {set k 1} {$k <= [llength $chain]} {incr k} {
      set estimate [expr {[lindex $chain $k-1 0] + $wire}]
      if {abs($estimate - $target) < abs($best_arrival - $target)} {
        set best $k
        set best_arrival $estimate
      }
    }
    for {set k 0} {$k < $best} {incr k} {
      if {![remove_pad $inst]} {
        error "correct_pads: [$inst getName] has fewer pads than measured"
      }
    }
    return [list [expr {-$best}] $best_arrival]
  }
  set delay $tap_pad_delay_ps
  if {[llength $chain] >= 2} {
    set delay [expr {([lindex $chain 0 1] - [lindex $chain end 1]) / double([llength $chain] - 1)}]
  }
  set count [expr {int(round(-$error / $delay))}]
  for {set k 0} {$k < $count} {incr k} {
    add_pad $inst tap_pad $pad_master
  }
  return [list $count [expr {$arrival + $count * $delay}]]
}
if {[info exists eco_tap_correction] && $eco_tap_correction} {
  source flow/taps.tcl
  source /opt/signoff/sdc.tcl
  set pad_master [[ord::get_db] findMaster $tap_pad_buffer]
  set pad_count 0
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^tap_(pad|route)_([0-9]+)$} [$inst getName] -> kind number]} {
      set pad_count [expr {max($pad_count, $number)}]
    }
    set master [$inst getMaster]
    if {[$master getName] in $synth_blackboxes} {
      lappend taps $inst $block_clock_latency_ps
    } elseif {[$master isBlock]} {
      lappend taps $inst $sram_clock_lead_ps
    }
  }
  set mean [mean_clock_arrival clk ss]
  set tap_report [open $reports/5_3_eco_taps.txt w]
  puts $tap_report [format "mean register arrival %.1f ps at SS" $mean]
  foreach {inst lead} $taps {
    set target [expr {[tap_reference $inst $mean] - $lead}]
    set arrival [macro_clock_arrival $inst]
    lassign [correct_pads $inst $target] pads estimate
    set line [format "%s: pin at %.1f ps against %.1f ps; pads %+d; pin then at %.1f ps" \
      [$inst getName] $arrival $target $pads $estimate]
    puts $line
    puts $tap_report $line
  }
  close $tap_report
}

# Repair
# Slew and capacitance are repaired on the extracted parasitics, with a 20%
# margin: on placement estimates repair_design found 12 of the 77 slow
# pins' nets, buffers that drive about 38 loads over 110 um of routed wire
# (run E15). With 10% the block is routed again afterwards along new
# guides, and P19e's sign-off still read 5 pins up to 0.3542 ns against
# the 0.32 ns limit. Timing repair follows on the extracted parasitics where a net
# is left alone and on Steiner-tree estimates where it changed; global-route
# estimates are not used, since repair_design crashes on them (signal 11).
if {$full_reroute} {
  # The resizer buffers a net along its global route on this source, and
  # the routed database keeps no global routes: a full global route first
  # (without it repair_design stopped with signal 11 in
  # getPinGridPositions). The router leaves a net with wires as it is, so
  # the wires go first; the extracted parasitics stay with the timer.
  full_global_route $reports/5_3_eco_congestion_before.rpt
} else {
  if {![grt::have_routes]} {
    error "the routed database holds no global routes"
  }
  global_route -start_incremental
}
est::set_parasitics_src detailed_routing
repair_design -slew_margin 20
est::set_parasitics_src placement
# The ECO's margins, where the level gives them, cover the difference
# between this extraction and sign-off's.
if {[info exists eco_setup_margin_ps]} {
  set setup_margin_ps $eco_setup_margin_ps
}
if {[info exists eco_hold_margin_ps]} {
  set hold_margin_ps $eco_hold_margin_ps
}
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
repair_hold

# Legalize new and resized cells only
# Every other cell is locked for the legalizer, so that placement changes
# no more than the repair needs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement -max_displacement $hold_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# check_placement stops with a range error on a design with fence regions
# (T24's ECO: index 1715 against 671), so there its failure is reported and
# left to the sign-off placement check and scripts/legal_placement.py.
if {[catch {check_placement -verbose} message]} {
  if {![llength [$block getRegions]]} {
    error $message
  }
  puts "check_placement could not run with fences: $message"
}
global_connect

# Changed nets
set pins_after [net_pins]
set changed {}
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  lappend changed $name
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "Cells added $added, resized $resized, removed $removed; nets changed [llength $changed]"

# The changed nets' estimate at their legal places
foreach name $changed {
  est::estimate_parasitic_net [sta::find_net $name]
}
set repaired [report_figures repaired]

set summary [open $reports/5_3_eco_summary.txt w]
set line {}
foreach {key unit} {max_slew_count {} max_slew_worst ps max_capacitance_count {} setup_wns ps setup_tns ps hold_wns ps hold_tns ps} {
  set format [expr {$unit eq "ps" ? "%.1f" : "%d"}]
  lappend line [format "%s%s %s -> %s" $key [expr {$unit eq "" ? "" : "_$unit"}] \
    [format $format [dict get $before $key]] [format $format [dict get $repaired $key]]]
}
lappend line "added $added" "resized $resized" "removed $removed" "nets_changed [llength $changed]"
puts $summary [join $line ", "]
close $summary

# Global routes of the changed nets, or of every net
if {$full_reroute} {
  full_global_route $reports/5_3_eco_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
}
# With every net routed again, the detailed route runs in a session of its
# own (flow/eco_route.tcl), as in the detailed-route stage. Run in this
# session, where the pin access had been computed under the global router's
# ceiling layer, it took that layer as its highest: T24e's ECO drew 2,332 um
# of signal wire on M8, which the final stage's supply mesh then shorted
# (1,983 of sign-off's 2,348 routing markers), and detailed_route no longer
# takes a top layer of its own (DRT-0509).
if {$full_reroute || [info exists ::env(ECO_NO_ROUTE)]} {
  save_stage 5_3_eco_unrouted
  exit
}

# Detailed route again, from no wires, along the updated guides
clear_wires
detailed_route -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 1 -output_maze $build/logs/5_3_maze.log \
  -droute_end_iter $eco_route_iterations -verbose 1

save_stage 5_3_eco
