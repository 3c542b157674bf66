# Timing ECO by threshold swap on the final routes
#
# The ECO stage repairs on routes that it then draws again, and the second
# route can lengthen a path that the repair had met (P20e: +10.1 ps on the
# ECO's own extraction, -15.1 ps at sign-off). RVT, LVT and SLVT cells share
# one footprint and the same pin shapes, so a cell changes threshold on the
# final wires with no placement or routing change. Setup is repaired first
# by swaps to SLVT, then hold by swaps to the next higher threshold, each
# swap checked against the other side's slack.

source flow/common.tcl
load_database 5_3_eco {ss ff}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_vt.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_4_vt.spef
}
report_parasitic_annotation

set setup_target [expr {[info exists eco_setup_margin_ps] ? $eco_setup_margin_ps : $setup_margin_ps}]
set hold_floor [expr {[info exists eco_hold_margin_ps] ? $eco_hold_margin_ps : $hold_margin_ps}]
set max_passes 40
# On the final routes this extraction reads setup as sign-off does, but
# hold at FF 3 to 4 ps higher (P20e, P20v), so hold swaps aim at 5 ps.
set vt_hold_target_ps 5.0

proc figures {} {
  format "setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF and %.1f ps at SS" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [worst_slack -min -corner ss]
}

# Worst hold slack through a cell's outputs, over both corners
proc output_hold_slack {inst} {
  set worst Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The SLVT twin of an LVT cell, or nothing for a clock gate and, unless
# asked for, a cell that drives a clock net
proc slvt_twin {inst {clock_cells 0}} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match ICG* $name]} {
    return ""
  }
  if {!$clock_cells} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return ""
      }
    }
  }
  set twin [string range $name 0 end-1]SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# Timing is updated in full after each change: incremental updates after
# replace_cell gave slacks far from a fresh session's (-1206 ps against
# -4.6 ps).
proc retime {} {
  sta::find_timing_cmd 1
}

# The slowest stages of a path that can still be swapped, enough of them to
# make up the deficit at about a fifth of each stage's delay
proc slowest_stages {path_end tried deficit} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lassign $previous input_pin input_arrival
      set cell [get_cells -of_objects $pin]
      if {[get_full_name [get_cells -of_objects $input_pin]] eq [get_full_name $cell]} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [slvt_twin $inst] ne ""} {
          lappend stages [list [expr {$arrival - $input_arrival}] $inst]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set chosen {}
  set gain 0.0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay inst
    lappend chosen $inst
    set gain [expr {$gain + 0.2 * $delay}]
    if {$gain >= $deficit} break
  }
  return $chosen
}

# Buffers from a register's or a block's clock pin up to the root or a
# clock gate
proc clock_chain {inst} {
  set chain {}
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm clk]
  }
  while {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set term [$inst findITerm A]
  }
  return $chain
}

proc hold_slack {} {
  expr {min([worst_slack -min -corner ff], [worst_slack -min -corner ss])}
}

set before [figures]
block_hold_uncertainty 1
puts "Before: $before"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set tried {}
set swapped 0
set undone 0

# Data stages
# Each pass takes every endpoint under the setup margin at SS and swaps the
# slowest LVT stages of its worst path. A swap that takes the hold slack
# through the cell below the hold margin (or below its slack before, where
# that was lower) is undone.
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  retime
  set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_target \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }

  # The stages are read off every path before any other query, since a
  # slack query searches again and frees the paths found.
  set stages {}
  foreach path_end $ends {
    set deficit [expr {$setup_target - [get_property $path_end slack]}]
    foreach inst [slowest_stages $path_end $tried $deficit] {
      dict set stages [$inst getName] $inst
    }
  }
  if {![dict size $stages]} {
    puts "Pass $pass: [llength $ends] endpoints under the margin and no data stage left to swap"
    break
  }
  set chosen {}
  dict for {name inst} $stages {
    dict set chosen $name [list $inst [output_hold_slack $inst] [[$inst getMaster] getName]]
    dict set tried $name 1
  }

  dict for {name entry} $chosen {
    lassign $entry inst hold_before master
    swap $inst [slvt_twin $inst]
  }
  retime
  set kept 0
  dict for {name entry} $chosen {
    lassign $entry inst hold_before master
    if {[output_hold_slack $inst] < min($hold_before, $hold_floor)} {
      swap $inst $master
      incr undone
    } else {
      incr kept
    }
  }
  incr swapped $kept
  retime
  puts [format "Pass %d: %d endpoints under %.1f ps, %d swapped, worst %.1f ps" \
    $pass [llength $ends] $setup_target $kept [worst_slack -max -corner ss]]
}

# Capture registers and launch clocks
# Where a path has no LVT stage left, its capture register moves to SLVT
# (a shorter setup time), and then the launch register's clock buffers
# that the capture clock does not share, from the leaf up, so that the
# launch edge comes earlier. Each change is kept only where the endpoint
# gains, the worst setup slack elsewhere stays above the endpoint's, and the
# worst hold slack at either corner stays above its margin or its value
# before the change.
retime
set ends {}
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $setup_target \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  # Ports at either end have no register to swap
  if {[string first / [get_full_name $endpoint]] < 0 || [string first / [get_full_name $startpoint]] < 0} continue
  lappend ends [list [get_full_name $endpoint] [get_full_name [get_cells -of_objects $startpoint]]]
}
set skew_swaps 0
foreach pair $ends {
  lassign $pair endpoint launch
  set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
  set launch [sta::sta_to_db_inst [get_cells $launch]]
  set candidates [list $capture]
  if {$launch ne "NULL"} {
    set common [clock_chain $capture]
    foreach buffer [clock_chain $launch] {
      if {$buffer ni $common} {
        lappend candidates $buffer
      }
    }
  }
  foreach inst $candidates {
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack >= $setup_target} break
    set twin [slvt_twin $inst 1]
    if {$twin eq ""} continue
    dict set tried [$inst getName] 1
    set worst_before [worst_slack -max -corner ss]
    set hold_before [hold_slack]
    set master [[$inst getMaster] getName]
    swap $inst $twin
    retime
    set gained [get_property [get_pins $endpoint] slack_max]
    if {$gained > $slack && [worst_slack -max -corner ss] >= min($worst_before, $gained)
        && [hold_slack] >= min($hold_before, $hold_floor)} {
      incr skew_swaps
      puts [format "%s to %s: %s %.1f ps to %.1f ps" [$inst getName] $twin $endpoint $slack $gained]
    } else {
      swap $inst $master
      retime
      incr undone
    }
  }
}
incr swapped $skew_swaps

# Earlier block clocks for hold
# A hardened block's clock pin hangs on a branch of its own (flow/cts.tcl),
# led by its pads from placement estimates. On the routed wires of T22 the
# registers' mean arrival came 68 ps earlier than the tree's estimate and
# the branches did not, so the blocks' pins arrived up to 130 ps late
# against their targets and hold failed at their inputs. For each block
# with a hold miss at its inputs, the buffers of its branch that the launch
# clock does not share move to SLVT one at a time, from the pin up, while
# the endpoint gains, the total hold slack over both corners gains and the
# worst setup slack stays above the setup margin or its value before.
proc hold_total {} {
  expr {[total_negative_slack -min -corner ff] + [total_negative_slack -min -corner ss]}
}
set block_clock_swaps 0
retime
if {[hold_slack] < $vt_hold_target_ps} {
  set blocks {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $vt_hold_target_ps \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    if {[string first / [get_full_name $endpoint]] < 0} continue
    set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {![[$capture getMaster] isBlock] || [dict exists $blocks [$capture getName]]} continue
    set launch ""
    if {[string first / [get_full_name $startpoint]] >= 0} {
      set launch [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
    }
    dict set blocks [$capture getName] [list $endpoint $capture $launch]
  }
  dict for {name entry} $blocks {
    lassign $entry endpoint capture launch
    set shared [expr {$launch eq "" ? {} : [clock_chain $launch]}]
    foreach buffer [clock_chain $capture] {
      if {$buffer in $shared} break
      set twin [slvt_twin $buffer 1]
      if {$twin eq ""} continue
      set slack [get_property $endpoint slack_min]
      if {$slack >= $vt_hold_target_ps} break
      set total_before [hold_total]
      set setup_before [worst_slack -max -corner ss]
      set master [[$buffer getMaster] getName]
      swap $buffer $twin
      retime
      set gained [get_property $endpoint slack_min]
      if {$gained > $slack && [hold_total] > $total_before
          && [worst_slack -max -corner ss] >= min($setup_before, $setup_target)} {
        incr block_clock_swaps
        puts [format "%s to %s: %s %.1f ps to %.1f ps" [$buffer getName] $twin [get_full_name $endpoint] $slack $gained]
      } else {
        swap $buffer $master
        retime
        incr undone
      }
    }
  }
}
incr swapped $block_clock_swaps

# Hold by swaps to a higher threshold
# Where hold is still missed and the path's own stages can make up the
# deficit, its longest LVT stages move to RVT (SLVT stages to LVT), which
# slows each by about a fifth with the same footprint. A miss from clock
# skew alone is left to the tree. The RVT views join the session here only, since no other stage
# may use these cells. A swap is undone where the setup slack through the
# cell falls below the setup margin (or below its slack before, where that
# was lower).
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {[string match *_ASAP7_75t_L $name]} {
    set twin [string range $name 0 end-1]R
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set twin [string range $name 0 end-2]L
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

proc output_setup_slack {inst} {
  set worst Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The longest stages of a hold path that can still be swapped, enough of
# them to make up the deficit at about a fifth of each stage's delay, or
# nothing where all of them together would not
proc longest_stages {path_end tried deficit} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lassign $previous input_pin input_arrival
      set cell [get_cells -of_objects $pin]
      if {[get_full_name [get_cells -of_objects $input_pin]] eq [get_full_name $cell]} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $tried [$inst getName]]
            && [slower_twin $inst] ne ""} {
          lappend stages [list [expr {$arrival - $input_arrival}] $inst]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set chosen {}
  set gain 0.0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay inst
    lappend chosen $inst
    set gain [expr {$gain + 0.2 * $delay}]
    if {$gain >= $deficit} {
      return $chosen
    }
  }
  return {}
}

proc load_rvt_views {} {
  global platform_dir rvt_views_read
  if {[info exists rvt_views_read]} return
  foreach corner {ss ff} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_[string toupper $corner]_nldm_*.lib.gz] {
        read_liberty -corner $corner $lib
      }
    }
  }
  set rvt_views_read 1
}

set hold_swaps 0
if {[hold_slack] < $vt_hold_target_ps} {
  load_rvt_views
  set tried_hold {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    retime
    set ends [find_timing_paths -path_delay min -slack_max $vt_hold_target_ps \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set stages {}
    foreach path_end $ends {
      set deficit [expr {$vt_hold_target_ps - [get_property $path_end slack]}]
      foreach inst [longest_stages $path_end $tried_hold $deficit] {
        dict set stages [$inst getName] $inst
      }
    }
    if {![dict size $stages]} {
      puts "Hold pass $pass: [llength $ends] endpoints under the target and no stage left to swap"
      break
    }
    set chosen {}
    dict for {name inst} $stages {
      dict set chosen $name [list $inst [output_setup_slack $inst] [[$inst getMaster] getName]]
      dict set tried_hold $name 1
    }
    dict for {name entry} $chosen {
      lassign $entry inst setup_before master
      swap $inst [slower_twin $inst]
    }
    retime
    set kept 0
    dict for {name entry} $chosen {
      lassign $entry inst setup_before master
      if {[output_setup_slack $inst] < min($setup_before, $setup_target)} {
        swap $inst $master
        incr undone
      } else {
        incr kept
      }
    }
    incr hold_swaps $kept
    retime
    puts [format "Hold pass %d: %d endpoints under %.1f ps, %d swapped, worst hold %.1f ps" \
      $pass [llength $ends] $vt_hold_target_ps $kept [hold_slack]]
  }
}
incr swapped $hold_swaps

# Port registers' clocks
# Where the level gives vt_port_skew_ps, the clock buffers of port
# registers change threshold so that each register's clock arrives within
# that much of the mean over all registers at SS: the leaf buffers of late
# registers, then their parents one level at a time, move to SLVT, and the
# leaf buffers of early ones to RVT. The ECO routes the tree's nets again
# and their arrivals move with the new wires: on T25p's final wires the
# port registers arrived 26 ps after the mean on average, and the ingress
# FIFO's in the north cap's west corner up to 91 ps after it, against
# 55.6 ps allowed, with none more than 30 ps before it. A level of
# swaps is undone where the worst deviation does not fall, the worst setup
# or hold slack falls below its target and its value before, or the total
# negative hold slack over both corners grows by more than a tenth.
# Registers in the fan-out of an input port (at their D pins) or the fan-in
# of an output port, traced through the netlist up to registers and
# hardened blocks, scan and test ports aside (1,000 registers on T25e,
# where sign-off counts 1,005)
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan* $name] || $name eq "test_mode"} continue
    lappend queue [list $net [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net way
    if {[dict exists $seen $way,[$net getName]]} continue
    dict set seen $way,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set register [expr {[$inst findITerm CLK] ne "NULL"}]
      if {$way eq "INPUT" && [$iterm isInputSignal]} {
        if {$register} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [list [$other getNet] INPUT]
          }
        }
      } elseif {$way eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$register} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set n [$other getNet]
          if {[$other isInputSignal] && $n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
            lappend queue [list $n OUTPUT]
          }
        }
      }
    }
  }
  return [dict values $found]
}
# Each port register's clock arrival at SS against the mean over all the
# level's registers, both as the SDC's library measures them for port
# budgets (midway between early and late latency, hardened blocks and
# SRAMs left out). T25p's deviations against the port registers' own mean
# showed 69 over the limit where sign-off counted 278: the port registers
# arrived 26 ps after the mean of all 10,501.
proc port_arrivals {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means ss]} {
    error "port_arrivals: no arrival at corner ss (corners: [dict keys $means])"
  }
  set mean [dict get $means ss]
  # OpenDB escapes the brackets in names that the timer prints plain
  set wanted {}
  foreach inst $registers {
    dict set wanted [string map {\\ {}} [$inst getName]]/CLK 1
  }
  set found {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {[dict exists $wanted $name]} {
      dict set found $name [expr {([dict get $corners ss] - $mean) * 1e12}]
    }
  }
  set deviations {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]/CLK
    if {![dict exists $found $name]} {
      error "port_arrivals: no clock arrival at $name"
    }
    lappend deviations [dict get $found $name]
  }
  return $deviations
}
proc worst_deviation {deviations} {
  set worst 0.0
  foreach deviation $deviations {
    set worst [expr {max($worst, abs($deviation))}]
  }
  return $worst
}
proc clock_twin {inst direction} {
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] || ![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  set twin [string range $name 0 end-1][expr {$direction eq "earlier" ? "SL" : "R"}]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}
set port_swaps 0
if {[info exists vt_port_skew_ps]} {
  load_rvt_views
  retime
  set registers [port_registers]
  set deviations [port_arrivals $registers]
  puts [format "Port registers: %d, worst deviation %.1f ps at SS" [llength $registers] [worst_deviation $deviations]]
  # Late registers' chains, level by level from the leaf; early registers'
  # leaves, once
  set chains {}
  set early {}
  foreach inst $registers deviation $deviations {
    set chain [clock_chain $inst]
    if {$deviation > $vt_port_skew_ps} {
      lappend chains $chain
    } elseif {$deviation < -$vt_port_skew_ps && [llength $chain]} {
      dict set early [[lindex $chain 0] getName] [lindex $chain 0]
    }
  }
  set steps {}
  for {set level 0} {$level < $vt_port_levels} {incr level} {
    set group {}
    foreach chain $chains {
      if {$level < [llength $chain]} {
        dict set group [[lindex $chain $level] getName] [lindex $chain $level]
      }
    }
    lappend steps earlier $group
  }
  lappend steps later $early
  # Where the port registers arrive after the mean on average, the leaf
  # buffers that drive no port register move to RVT, which moves the mean
  # of all registers toward them (T25p: 26 ps after it on average)
  set sum 0.0
  foreach deviation $deviations {
    set sum [expr {$sum + $deviation}]
  }
  if {[llength $deviations] && $sum > 0} {
    set port_leaves {}
    foreach inst $registers {
      set chain [clock_chain $inst]
      if {[llength $chain]} {
        dict set port_leaves [[lindex $chain 0] getName] 1
      }
    }
    # A leaf is left alone where one of its registers' data inputs has
    # less than 10 ps of hold slack beyond the target: on T25e's ECO
    # database all 832 such leaves moved the worst deviation from 93.2 ps
    # to 84.9 ps but the worst hold slack from -60.9 ps to -64.6 ps.
    set others {}
    set tight {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
      set chain [clock_chain $inst]
      if {![llength $chain]} continue
      set leaf [lindex $chain 0]
      if {[dict exists $port_leaves [$leaf getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE}} continue
        set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $vt_hold_target_ps + 10.0} {
          dict set tight [$leaf getName] 1
        }
      }
      dict set others [$leaf getName] $leaf
    }
    foreach name [dict keys $tight] {
      dict unset others $name
    }
    puts [format "Port registers %.1f ps after the mean on average; %d leaf buffers drive no port register, %d of them none with tight hold" \
      [expr {$sum / [llength $deviations]}] [expr {[dict size $others] + [dict size $tight]}] [dict size $others]]
    lappend steps later $others
  }
  foreach {direction group} $steps {
    set worst_before [worst_deviation [port_arrivals $registers]]
    set setup_before [worst_slack -max -corner ss]
    set hold_before [hold_slack]
    set hold_total_before [hold_total]
    set changed {}
    dict for {name inst} $group {
      set twin [clock_twin $inst $direction]
      if {$twin eq ""} continue
      lappend changed [list $inst [[$inst getMaster] getName]]
      swap $inst $twin
    }
    if {![llength $changed]} continue
    retime
    set worst_after [worst_deviation [port_arrivals $registers]]
    set setup_after [worst_slack -max -corner ss]
    set hold_after [hold_slack]
    if {$worst_after >= $worst_before
        || ($setup_after < $setup_target && $setup_after < $setup_before)
        || ($hold_after < $vt_hold_target_ps && $hold_after < $hold_before)
        || [hold_total] < 1.1 * $hold_total_before} {
      foreach entry $changed {
        swap {*}$entry
      }
      incr undone [llength $changed]
      retime
      set kept 0
    } else {
      set kept [llength $changed]
      incr port_swaps $kept
    }
    puts [format "Port clocks %s: %d buffers, worst deviation %.1f ps to %.1f ps, setup %.1f ps, hold %.1f ps; %s"       $direction [llength $changed] $worst_before $worst_after $setup_after $hold_after       [expr {$kept ? "kept" : "undone"}]]
  }
  puts [format "Port registers: worst deviation %.1f ps at SS" [worst_deviation [port_arrivals $registers]]]
}
incr swapped $port_swaps

# Slew by swaps to SLVT
# Where the level asks for it (vt_slew_passes), the driver of each pin over
# its slew limit at SS moves to SLVT, whose stronger drive sharpens the
# edge on the same wires. The ECO stage repairs slew on its extraction and
# then routes every net again, and the new wires break the limit anew
# (T25e: 2,275 pins at sign-off). A swap is undone where the hold slack
# through the cell falls below the hold target (or below its slack before,
# where that was lower). On T25e's final wires one pass took the pins over
# from 2,188 to 1,679; the rest are driven by cells already in SLVT.
proc slew_violator_pins {} {
  global reports
  set path $reports/5_4_vt_slew_probe.rpt
  report_check_types -max_slew -violators -corner ss > $path
  set file [open $path]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $file
  return [lsort -unique $pins]
}
set slew_swaps 0
set slew_tried {}
if {[info exists vt_slew_passes]} {
  set pins [slew_violator_pins]
  puts "Slew: [llength $pins] pins over the limit at SS"
  for {set pass 1} {$pass <= $vt_slew_passes} {incr pass} {
    set chosen {}
    foreach name $pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL" || [dict exists $slew_tried [$inst getName]]} continue
        dict set slew_tried [$inst getName] 1
        set twin [slvt_twin $inst]
        if {$twin eq ""} continue
        dict set chosen [$inst getName] [list $inst [output_hold_slack $inst] [[$inst getMaster] getName]]
        swap $inst $twin
      }
    }
    if {![dict size $chosen]} {
      puts "Slew pass $pass: no driver left to swap"
      break
    }
    retime
    set kept 0
    dict for {name entry} $chosen {
      lassign $entry inst hold_before master
      if {[output_hold_slack $inst] < min($hold_before, $vt_hold_target_ps)} {
        swap $inst $master
        incr undone
      } else {
        incr kept
      }
    }
    incr slew_swaps $kept
    retime
    set pins [slew_violator_pins]
    puts "Slew pass $pass: $kept swapped, [llength $pins] pins over the limit at SS"
  }
}
incr swapped $slew_swaps

block_hold_uncertainty 0
set after [figures]
puts "After: $after"
set summary [open $reports/5_4_vt_summary.txt w]
puts $summary "before: $before"
puts $summary "after: $after"
puts $summary "swapped $swapped ($skew_swaps capture registers and launch clock buffers, $block_clock_swaps block clock buffers, $hold_swaps slower for hold, $port_swaps port clock buffers, $slew_swaps for slew), undone $undone"
close $summary
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $reports/5_4_vt_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $reports/5_4_vt_hold_ff.rpt

# The swaps go onto a fresh copy of the routed database
# The extraction rewrites the wires of the session's database, and the
# DEF written from it lost 148 wires and vias on the way to the GDS
# (run P20v as first built), so that database is not saved.
set swaps [open $reports/5_4_vt_swaps.txt w]
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_3_eco.odb
set routed_block [[$routed getChip] getBlock]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] eq $master} continue
  set target [$routed_block findInst $name]
  if {$target eq "NULL" || ![$target swapMaster [$routed findMaster $master]]} {
    error "cannot swap $name to $master in the routed database"
  }
  puts $swaps "$name [dict get $masters $name] $master"
  incr count
}
close $swaps
puts "Swaps written to the routed database: $count"
odb::write_db $routed $build/5_4_vt.odb
