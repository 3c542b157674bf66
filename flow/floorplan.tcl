# Outline, rows and tracks

source flow/common.tcl
read_views
read_verilog $build/1_synth.v
link_design $top_module
set_dont_use $dont_use_cells

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
source $tracks_file

# Synthesis buffers
# ABC's fanout trees are rebuilt with placement in view, so they go now.
remove_buffers

save_stage 2_1_outline
