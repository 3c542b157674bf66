# Clock tree, SRAM clock taps and timing repair at both corners

source flow/common.tcl
load_database 3_place {ss ff}
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_sdc_strict $sdc_files(func)
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's default clock RC, which is more than twice M5's resistance.
set_wire_rc -clock -layer M5

# SRAMs off the tree
# The tree builder would put the SRAMs on a macro tree of their own, with an
# arrival far from the registers'. They are taken off the clock net here and
# hung on the register tree once it is built.
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  } elseif {$master in $synth_blackboxes} {
    set pin [$inst findITerm clk]
    lappend block_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Register tree
# Levels are balanced across the clock gates. Without that the gated row
# registers of the partial-sum banks were clocked about 65 ps before the
# ungated ones, which cost thousands of hold buffers on the scan paths.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]

# SRAM taps
# Each SRAM clock pin joins the tree net, at or above the leaf nearest to
# it, whose arrival is closest to the registers' mean arrival less the
# specified lead. An earlier clock at the SRAM gives its read path that much
# more time and its input pins that much more hold margin.
proc clock_buffers_near {x y} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    lappend found [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
  }
  return [lsort -integer -index 0 $found]
}

# The nets from a buffer's output up to the root, each with the pin whose
# arrival it gets, or nothing where a clock gate lies on the way.
proc tree_nets_above {leaf} {
  set name [$leaf getName]
  set nets [list [list [[$leaf findITerm Y] getNet] $name/Y]]
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets [list $net [$inst getName]/A]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $nets
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} {
      return {}
    }
  }
}

estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set target [expr {[mean_clock_arrival clk ss] - $sram_clock_lead_ps}]
foreach entry $sram_clocks {
  lassign $entry inst old_net
  set box [[$inst findITerm clk] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nets {}
  set leaves 0
  foreach near [clock_buffers_near $x $y] {
    set above [tree_nets_above [lindex $near 1]]
    if {![llength $above]} continue
    lappend nets {*}$above
    if {[incr leaves] == $sram_tap_candidates} break
  }
  set best ""
  set best_error Inf
  foreach candidate $nets {
    lassign $candidate net pin
    set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  [$inst findITerm clk] connect $best
}

# Partition clock pins
# A partition's registers sit a whole tree below its clock pin, so the pin
# is hung on the root net, and the top's registers land near the
# partition's own mean arrival.
foreach entry $block_clocks {
  lassign $entry inst old_net
  [$inst findITerm clk] connect [$block findNet $old_net]
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Constraints against the built tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
# Legalizing the hold buffers moves cells on setup paths, so setup is
# repaired once more after they are placed.
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
join_fences
detailed_placement
optimize_mirroring
global_connect

save_stage 4_cts

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
set handle [open $reports/4_cts_sram_clocks.txt w]
foreach pin [get_pins -hierarchical */clk -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $sram_masters} continue
  puts $handle [format "%-60s %8.1f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - [mean_clock_arrival clk ss]}]]
}
close $handle
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/4_cts_hold_ff.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ss > $reports/4_cts_hold_ss.rpt
set summary [open $reports/4_cts_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "mean_clock_arrival_ss_ps [format %.1f [mean_clock_arrival clk ss]]"
puts $summary "mean_clock_arrival_ff_ps [format %.1f [mean_clock_arrival clk ff]]"
close $summary
