# The ECO's route taken from its last finished pass
#
# Where the ECO's detailed route (flow/eco_route.tcl) is stopped before its
# last pass, the database that the router wrote after its latest finished
# pass ($build/eco_route_passes/drt_iterN.odb) is checked as that stage
# checks its own result and saved as 5_3_eco in its place. PASS names the
# pass (N); the router's violations at that pass stand in its log.

source flow/common.tcl
set pass $::env(PASS)
set snapshot $build/eco_route_passes/drt_iter$pass.odb
if {![file exists $snapshot]} {
  error "no database of pass $pass: $snapshot"
}
read_views {ss ff}
read_db $snapshot
set_dont_use $dont_use_cells
puts "ECO route taken from pass $pass ($snapshot)"

source flow/wire_ceiling.tcl
set above [wires_above $max_routing_layer]
if {$above} {
  error "$above signal wire paths or vias above $max_routing_layer"
}
puts "No signal wire above $max_routing_layer"

save_stage 5_3_eco
