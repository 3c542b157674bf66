# Detailed route

source flow/common.tcl
load_database 5_1_grt {ss ff}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter $route_iterations -verbose 1

save_stage 5_2_route
