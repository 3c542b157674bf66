# Partition abstract for the top: Liberty for one corner, and the LEF

source flow/common.tcl
set corner $::env(CORNER)
set views $build/abstract
file mkdir $views

# One corner a session, so the model takes that corner's clock-to-output
# The routed layout is extracted with the platform's rules.
load_database 6_final $corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $views/${top_module}_$corner.lib

if {$corner ne "ss"} {
  exit
}

# Obstructions cover M1 to M6 over the whole outline, so the top routes over
# the partition on M7 alone whatever the partition's own routing becomes.
write_abstract_lef $views/$top_module.raw.lef
set handle [open $views/$top_module.raw.lef]
set text [read $handle]
close $handle
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
}
append obstruction "  END\n"
if {![regsub {  OBS\n.*?  END\n} $text $obstruction text]} {
  regsub "END $top_module\n" $text "${obstruction}END $top_module\n" text
}
set handle [open $views/$top_module.lef w]
puts -nonewline $handle $text
close $handle
file delete $views/$top_module.raw.lef
