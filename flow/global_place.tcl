# Global placement

source flow/common.tcl
load_database 2_floorplan
global_placement -density $place_density
save_stage 3_1_gpl
