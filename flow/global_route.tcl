# Global route with repair at both corners

source flow/common.tcl
load_database 4_cts {ss ff}
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer value} $route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
# The global router blocks the highest routing layer over any block whose
# obstructions reach the layer below it. Where that layer is the only one
# over a block, the settings name a ceiling layer above it: the router is
# given that layer with no capacity, and the detailed router keeps to the
# real highest layer.
if {[info exists route_ceiling_layer]} {
  set_routing_layers -signal $min_routing_layer-$route_ceiling_layer -clock $min_clock_layer-$route_ceiling_layer
  set_global_routing_layer_adjustment $route_ceiling_layer 1.0
}
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# A level whose global route cannot yet be made free of overflow hands its
# routes on with the overflow left in them (route_allow_congestion), after a
# fixed number of overflow passes. The router would otherwise drop the
# clock tree's non-default rule from one net at a time, and start its
# overflow passes again after each, so such a level takes the rule off
# every clock net first (route_clock_ndr 0).
set grt_args {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend grt_args -allow_congestion -congestion_iterations $route_congestion_iterations
}
if {[info exists route_clock_ndr] && !$route_clock_ndr} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "Non-default rule taken off $dropped nets"
}
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose {*}$grt_args

# Repair on global-route parasitics
# A level routed with overflow skips it (route_repair 0): its global routes
# detour around the overflow, and repair would size cells for wires that
# detailed routing does not draw.
if {![info exists route_repair] || $route_repair} {
  # Each repair is legalized and its nets rerouted incrementally. Slew and
  # capacitance are not repaired again here, because repair_design crashes in
  # its early sizing round on these parasitics (signal 11 in
  # ensureWireParasitic). Setup is repaired again after the hold buffers,
  # which cost 190 ps of setup at this stage when left alone.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
  repair_hold
  global_route -start_incremental
  join_fences
  detailed_placement -max_displacement $hold_displacement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
  global_route -start_incremental
  join_fences
  detailed_placement -max_displacement $hold_displacement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
}

save_stage 5_1_grt

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/5_1_grt_hold_ff.rpt
set summary [open $reports/5_1_grt_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
close $summary
