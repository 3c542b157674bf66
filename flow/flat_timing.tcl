# Flat timing of damselfly_qeq with its four partitions, one corner a session (run by scripts/flat_timing.py)

source flow/platform.tcl
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set checks $::env(FLAT_CHECKS)

# Liberty of the corner
# The partition is read from its netlist, so its abstract Liberty stays out.
foreach lib [concat $libs($corner) $sram_libs] {
  read_liberty $lib
}

# Netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design damselfly_qeq
set partitions {}
foreach instance [get_cells u_partition_*] {
  lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
puts "FLAT partitions $partitions"

# Parasitics, the partition's file once for each instance
# Extraction of a flat layout whose names hold a slash writes another
# divider into the SPEF, so the reader takes the file's own for each read.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach instance $partitions {
    read_parasitics $::env(FLAT_PARTITION_SPEF) -path $instance
  }
}

# Constraints, with the clock tree as built
# The top's SDC measures the mean clock arrival over every register of the
# flat design once the tree counts as built.
set ideal $::env(FLAT_IDEAL_CLOCKS)
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc constraints/damselfly_qeq_func.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
puts "FLAT period [get_property [get_clocks clk] period]"
puts "FLAT mean_arrival [mean_clock_arrival clk]"

# Drivers of loaded nets without parasitics
# Unused input bits and SRAM outputs drive nothing, so the plain count of
# unannotated drivers is cut down to those with a load.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set loaded 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      puts "FLAT unannotated_net $name"
    }
  }
  puts "FLAT unannotated $loaded"
}

# Whole design
foreach check $checks {
  report_worst_slack -$check -digits 2
  report_tns -$check -digits 2
}

# Paths through each partition edge, the worst to every endpoint
set edges {
  north_in  {rst_n pr_* sc_*}
  north_out {pt_* scan_out*}
  south_in  {db_* rv_ready scan_en scan_in*}
  south_out {rv_valid rv_row* rv_data*}
}
foreach instance $partitions {
  foreach {edge ports} $edges {
    set pins [get_pins [lmap port $ports {string cat $instance / $port}]]
    puts "FLAT pins $instance $edge [llength $pins]"
    foreach check $checks {
      report_checks -path_delay $check -through $pins -group_path_count 1000000 -endpoint_path_count 1 \
        -format json > $out/${instance}_${edge}_$check.json
    }
  }
}
puts "FLAT END"
