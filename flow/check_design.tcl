# Flow checks on the placed design for one mode: constraints, macros, supplies

source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
load_database $stage
set failures {}

# Constraints
# read_sdc_strict stops on a query that matches nothing.
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
if {[catch {read_sdc_strict $sdc_files($mode)} message]} {
  lappend failures "sdc: $message"
}

file mkdir $build/reports
set report $build/reports/${stage}_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup: [llength [split $findings \n]] lines in $report"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $allowed_orientations} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set next [$other getBBox]
    set width [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    set height [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    if {$width > 0 && $height > 0} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every cell and macro must be on its net, and each net
# must reach its pins without a break. Before detailed placement the cells
# are off their rows, so only the grid and the macros are traced.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set trace_options [expr {$stage eq "3_gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$trace_options} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow check failures in mode $mode"
}
puts "flow checks passed in mode $mode"
