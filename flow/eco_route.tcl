# ECO detailed route, in a session of its own
#
# flow/eco.tcl saves the repaired database with every net routed globally
# and no wires (5_3_eco_unrouted) where the level routes every net again
# (eco_reroute full). It is routed here as the detailed-route stage routes
# 5_1_grt: the layers are set before the router first reads the design, so
# it keeps to min_routing_layer to max_routing_layer.

source flow/common.tcl
load_database 5_3_eco_unrouted {ss ff}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $build/reports
file mkdir $reports
# After each pass the router writes its database (drt_iterN.odb) to
# $build/eco_route_passes, so that a route stopped early leaves its last
# pass behind. A later router session started from such a database does not
# save time: with wires on every net its first passes still took as long as
# a pass from no wires (T32: a tenth of the first pass in 23.5 minutes on
# 4 threads, from the detailed-route stage's database).
set here [pwd]
set drc_report [file normalize $reports/5_3_eco_drc.rpt]
set maze_log [file normalize $build/logs/5_3_maze.log]
set passes [file normalize $build/eco_route_passes]
file delete -force $passes
file mkdir $passes
set_debug_level DRT snapshot 1
cd $passes
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -output_maze $maze_log \
  -droute_end_iter $eco_route_iterations -verbose 1
cd $here
set_debug_level DRT snapshot 0

# Signal wire above the highest routing layer is an error: the supply mesh
# of the final stage lies there.
source flow/wire_ceiling.tcl
set above [wires_above $max_routing_layer]
if {$above} {
  error "$above signal wire paths or vias above $max_routing_layer"
}
puts "No signal wire above $max_routing_layer"

save_stage 5_3_eco
