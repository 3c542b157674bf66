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
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on global-route parasitics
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
