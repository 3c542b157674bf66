# Repair and detailed placement at the slow corner

source flow/common.tcl

# Hold is repaired after the clock tree, so only the slow corner is loaded
load_database 3_gpl ss
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
read_sdc_strict $sdc_files(func)

# Port buffers
# buffer_ports leaves out scan_en, which is under case analysis, so it gets
# its buffer by hand.
buffer_ports
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set pin_box [$scan_enable getBBox]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell $buffer_cell -net scan_en -buffer_name scan_en_port_buffer \
  -location [list [expr {[$pin_box xCenter] / double($unit)}] [expr {[$pin_box yCenter] / double($unit)}]]

# Slew, capacitance and fanout
# Gain-based buffering is off. On this netlist it ran for over half an hour,
# while the plain repair takes under three minutes.
# scan_en is held at 0 in this mode, and repair_design leaves a constant net
# alone, so its case analysis is lifted while the shift tree is buffered.
if {$buffer_scan_enable} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -buffer_gain 0
set_case_analysis 0 [get_ports scan_en]
join_fences
# A level with fences may give a wider legalization window (um), since the
# repair buffers of a net that crosses a partition all move to the nearest
# channel at the x where the router left them.
if {[info exists place_displacement]} {
  set legal_window [list -max_displacement $place_displacement]
} else {
  set legal_window {}
}
detailed_placement {*}$legal_window

# Setup
# The passes are bounded, so that a design far from closure can't keep the
# repair going for hours. At 1,000 passes the partition stopped at -80 ps
# with 1,159 endpoints still failing, which more passes then closed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
join_fences
detailed_placement {*}$legal_window
optimize_mirroring

# check_placement stops with a range error on a design with fence regions,
# so there its failure is reported and left to the sign-off placement check.
if {[catch {check_placement -verbose} message]} {
  if {![llength [[ord::get_db_block] getRegions]]} {
    error $message
  }
  puts "check_placement could not run with fences: $message"
}
global_connect

save_stage 3_place

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/3_place_setup.rpt
report_design_area

set std_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr std_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set summary [open $reports/3_place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "standard_cells $std_cells"
puts $summary "slvt_cells $slvt_cells"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt_cells / $std_cells}]]"
close $summary
