# Filler, final database, DEF and netlist

source flow/common.tcl
load_database 5_2_route {ss ff}

# Every row is filled, because the deck's well and implant rules read the rows whole
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v
