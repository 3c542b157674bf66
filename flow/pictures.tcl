# Placed layout for the pictures: DEF and the list of LEFs that it needs

source flow/common.tcl
load_database 3_place
set pictures $build/pictures
file mkdir $pictures
write_def $pictures/3_place.def
set handle [open $pictures/lefs.txt w]
# KLayout reads LEF paths from the DEF's folder, so they go in whole
puts $handle [join [lmap lef [concat [list $tech_lef] $cell_lefs $sram_lefs $block_lefs] {file normalize $lef}] \n]
close $handle
