# Clock tree, SRAM clock taps and timing repair at both corners

source flow/common.tcl
load_database 3_place {ss ff}
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_sdc_strict $sdc_files(func)
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's default clock RC, which is more than twice M5's resistance.
set_wire_rc -clock -layer M5

# Shift tree
# Where placement left scan_en unbuffered (the top, whose channel fences
# could not take that tree beside the placement repair), it is buffered
# here, with its case analysis lifted, and legalized in the wide window.
# Every other net is held untouched, since placement has repaired them.
if {!$buffer_scan_enable} {
  set shift_nets {}
  foreach load [[[$block findBTerm scan_en] getNet] getITerms] {
    set output [[$load getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend shift_nets [get_nets [[$output getNet] getName]]
    }
  }
  if {![llength $shift_nets]} {
    error "no port buffer found on scan_en"
  }
  set_dont_touch [get_nets *]
  unset_dont_touch $shift_nets
  unset_case_analysis [get_ports scan_en]
  repair_design -buffer_gain 0
  unset_dont_touch [get_nets *]
  set_case_analysis 0 [get_ports scan_en]
  join_fences
  detailed_placement -max_displacement $clock_displacement
}

# SRAMs off the tree
# The tree builder would put the SRAMs on a macro tree of their own, with an
# arrival far from the registers'. They are taken off the clock net here and
# hung on the register tree once it is built.
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  } elseif {$master in $synth_blackboxes} {
    set pin [$inst findITerm clk]
    lappend block_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Register tree
# clock_ndr names the levels that get the tree's non-default rule (double
# spacing); the tool's default is half of them.
if {[info exists clock_ndr]} {
  set ndr_levels [list -apply_ndr $clock_ndr]
} else {
  set ndr_levels {}
}
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$ndr_levels \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# The tree's strong buffers apart
# Where the settings give a padding (clock_buffer_padding: master patterns
# and sites on each side), every buffer of those masters that drives a
# clock net keeps that many free sites on each side whenever the tree is
# legalized. At the top the tree's buffers over the partitions go to the
# nearest channel or cap, and T22 and T24 put three to five BUFx16f
# long-wire buffers side by side within 6 um there: the static drop peaked
# beside them (T24: 2.47% on VDD at wire6458 in the south cap, against
# 2.0%).
proc legalize_tree {} {
  global clock_buffer_padding clock_displacement
  if {[info exists clock_buffer_padding]} {
    lassign $clock_buffer_padding patterns sites
    set padded {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          lappend padded [$inst getName]
          break
        }
      }
    }
    if {[llength $padded]} {
      set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
    }
    puts "Clock buffers padded: [llength $padded]"
  }
  join_fences
  detailed_placement -max_displacement $clock_displacement
}

# Leaf buffers beside their loads
# The tree builder can leave a leaf buffer far from the registers it
# drives: where a gated row clock's flops lie on both sides of an SRAM, the
# leaves of the flops east of it stood west of it, about 57 um from their
# loads (run P15b, 138 leaves more than 20 um away), and their wires over
# the SRAM slowed the clock edge to 102.8 ps. Where the settings give a
# distance (clock_leaf_pull_um), a leaf buffer farther than that from the
# mean of its loads moves onto the load nearest that mean, and is legalized
# with the rest of the tree below. Dummy loads do not count towards the
# mean and move with their buffer: left behind, they hung 40 um of wire on
# a moved leaf (run P18 as first built).
# A leaf whose loads spread wider than clock_leaf_split_um (half-perimeter)
# is split at the widest gap between its loads, along the longer side of
# their box: the loads beyond the gap move to a second buffer of the same
# cell on the same input net. In P15b such leaves drive row-clock flops on
# both sides of lane 1's direction-copy SRAM (7 to 10 flops over 60 to 75
# um). Returns the loads kept, the new buffer and its loads, or nothing.
proc split_clock_leaf {inst loads split_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach load $loads {
    set box [$load getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $load]
  }
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {($width + $height) / $dbu <= $split_um} {
    return {}
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set gap -1.0
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set d [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$d > $gap} {
      set gap $d
      set cut $i
    }
  }
  set kept [lmap p [lrange $sorted 0 [expr {$cut - 1}]] {lindex $p 2}]
  set moved [lmap p [lrange $sorted $cut end] {lindex $p 2}]
  global split_count
  incr split_count
  set name [$inst getName]_split
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block clknet_split_$split_count]
  $net setSigType CLOCK
  set old [[$inst findITerm Y] getNet]
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach load $moved {
    foreach iterm [$load getITerms] {
      if {[$iterm getNet] eq $old} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return [list $kept $buffer $moved]
}

set split_count 0
proc pull_clock_leaves {limit_um {split_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set split 0
  set far 0.0
  set pending {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      if {[string match clkbuf* [$load getName]]} {
        set leaf 0
        break
      }
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      lappend loads $load
    }
    if {!$leaf || ![llength $loads]} continue
    if {$split_um > 0 && [llength $loads] > 1} {
      set second [split_clock_leaf $inst $loads $split_um]
      if {[llength $second]} {
        incr split
        set loads [lindex $second 0]
        lappend pending [list [lindex $second 1] [lindex $second 2]]
      }
    }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)) / $dbu}]
    if {$distance <= $limit_um} continue
    set nearest ""
    set best Inf
    foreach load $loads {
      set lbox [$load getBBox]
      set d [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2.0 - $cx) + abs(([$lbox yMin] + [$lbox yMax]) / 2.0 - $cy)}]
      if {$d < $best} {
        set best $d
        set nearest $load
      }
    }
    $inst setLocation {*}[$nearest getLocation]
    foreach dummy $dummies {
      $dummy setLocation {*}[$nearest getLocation]
    }
    incr moved
    set far [expr {max($far, $distance)}]
  }
  # The new buffers stand on the load nearest the mean of their own loads
  foreach entry $pending {
    lassign $entry buffer loads
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      set box [$load getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set nearest ""
    set best Inf
    foreach load $loads {
      set lbox [$load getBBox]
      set d [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2.0 - $cx) + abs(([$lbox yMin] + [$lbox yMax]) / 2.0 - $cy)}]
      if {$d < $best} {
        set best $d
        set nearest $load
      }
    }
    $buffer setLocation {*}[$nearest getLocation]
  }
  if {$split} {
    global_connect
  }
  puts [format "Clock leaves moved beside their loads: %d (farthest %.1f um); split: %d" $moved $far $split]
}
if {[info exists clock_leaf_pull_um]} {
  if {![info exists clock_leaf_split_um]} {
    set clock_leaf_split_um 0
  }
  pull_clock_leaves $clock_leaf_pull_um $clock_leaf_split_um
}

# Gated and ungated registers brought together
# With the clock gates' pins taken as plain leaves (clock_tree_options), a
# gate's registers arrive its own delay and its subtree's after the
# ungated registers beside them. On T28's tree the ungated leaves' means
# lay at 579 to 772 ps at SS and the gates' at 604 to 894 ps, and the hold
# repair then took 29,333 buffers, 12,902 of them on scan inputs and most
# of the rest on paths from ungated registers into gated ones. Where the
# settings give a quantile (clock_balance_quantile), the registers are
# grouped by the gate above them, or, where there is none, by their leaf
# net; the target is that quantile of the registers' arrivals, and each
# group whose mean lies more than clock_balance_tolerance_ps before it gets
# buffers in series ahead of it: ahead of the gate's clock pin, or between
# the leaf and its registers. Each round plans a group's buffers at
# clock_balance_step_ps each, measures again, and adds more where still
# short; the tree is legalized and measured once more at the end.
proc clock_register_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set ck [$inst findITerm CLK]
    set leaf [$ck getNet]
    if {$leaf eq "NULL"} continue
    set net $leaf
    set gate ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set dinst [$driver getInst]
      set master [[$dinst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $dinst
        break
      }
      if {![regexp {^(BUF|INV)} $master]} break
      set net [[$dinst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    if {$gate ne ""} {
      set key "gate [$gate getName]"
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create loads [list [$gate findITerm CLK]] registers {}]
      }
    } else {
      set key "leaf [$leaf getName]"
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create loads {} registers {}]
      }
      dict with groups $key {
        lappend loads $ck
      }
    }
    dict with groups $key {
      lappend registers [$inst getName]/CLK
    }
  }
  return $groups
}
proc group_mean_arrival {group} {
  set sum 0.0
  set registers [dict get $group registers]
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}
# One round: each group short of the target by more than the tolerance
# gets buffers ahead of it, planned at clock_balance_step_ps each
proc balance_round {groups_name target} {
  upvar 1 $groups_name groups
  global clock_balance_tolerance_ps clock_balance_step_ps clock_balance_buffer
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set added 0
  dict for {key group} $groups {
    set mean [group_mean_arrival $group]
    set deficit [expr {$target - $mean}]
    if {$deficit <= $clock_balance_tolerance_ps} continue
    set stages [expr {max(1, int($deficit / $clock_balance_step_ps))}]
    set loads [dict get $group loads]
    for {set i 0} {$i < $stages} {incr i} {
      # Location: the middle of the loads
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        set box [[$load getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {$sx / [llength $loads] / $unit}]
      set y [expr {$sy / [llength $loads] / $unit}]
      set net [[lindex $loads 0] getNet]
      set pins {}
      foreach load $loads {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      set count [incr ::clock_balance_count]
      # The first buffer of a leaf group drives its registers and takes the
      # leaf's own cell; the rest drive one buffer or a gate's clock pin.
      set master $clock_balance_buffer
      if {[string match leaf* $key] && [llength $loads] > 1} {
        set master [[[[$net getFirstOutput] getInst] getMaster] getName]
      }
      # insert_buffer appends a number of its own to the names given
      set inserted [insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list $x $y] -buffer_name clkdly_$count -net_name clkdly_net_$count]
      set buffer [$block findInst [get_full_name $inserted]]
      if {$buffer eq "NULL"} {
        error "clock balance: buffer clkdly_$count was not inserted"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      set loads [list [$buffer findITerm A]]
      incr added
    }
    dict set groups $key loads $loads
  }
  estimate_parasitics -placement
  return $added
}
proc balance_clock_groups {} {
  global clock_balance_quantile clock_balance_rounds
  set groups [clock_register_groups]
  estimate_parasitics -placement
  set arrivals {}
  dict for {key group} $groups {
    foreach name [dict get $group registers] {
      lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($clock_balance_quantile * ([llength $arrivals] - 1))}]]
  puts [format "Clock balance: %d groups, %d registers, arrivals %.1f to %.1f ps, target %.1f ps" \
    [dict size $groups] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
  set ::clock_balance_count 0
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set added [balance_round groups $target]
    puts "Clock balance round $round: $added buffers added"
    if {!$added} break
  }
  # Legalized, the tree's buffers move out of the partitions and the
  # arrivals shift: one round more on the legalized tree.
  legalize_tree
  estimate_parasitics -placement
  set added [balance_round groups $target]
  puts "Clock balance round on the legalized tree: $added buffers added"
  set spread {}
  dict for {key group} $groups {
    lappend spread [group_mean_arrival $group]
  }
  set spread [lsort -real $spread]
  puts [format "Clock balance: %d buffers, group means %.1f to %.1f ps against %.1f ps" \
    $::clock_balance_count [lindex $spread 0] [lindex $spread end] $target]
}
if {[info exists clock_balance_quantile]} {
  estimate_parasitics -placement
  repair_clock_nets
  legalize_tree
  balance_clock_groups
  legalize_tree
}

# SRAM taps
# An SRAM clock pin loads 25 fF, as much as fifty registers, so each SRAM
# gets a clock buffer of its own beside the pin. The buffer's input joins
# the net on the way from the nearest ungated leaf buffer to the root that
# arrives closest to the registers' mean arrival less the specified lead and
# the delay of the buffer and its wires. An earlier clock at the SRAM gives
# its read path that much more time and its input pins that much more hold
# margin.
proc clock_buffers_near {x y} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    lappend found [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
  }
  return [lsort -integer -index 0 $found]
}

# A buffer's ancestors up to the root, or nothing where a clock gate or a
# delay buffer lies on the way
proc ungated_ancestors {inst} {
  set ancestors {}
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $ancestors
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} {
      return {}
    }
    lappend ancestors $inst
  }
}

# Hang a macro's clock pin on the tree through a buffer of its own, at the
# net on the way from the nearest ungated leaf to the root whose arrival
# comes closest to the target
proc hang_on_tree {inst target buffer_name net_name} {
  global block buffer_master
  set pin [[$inst findITerm clk] getBBox]
  set candidates {}
  foreach near [clock_buffers_near [$pin xCenter] [$pin yCenter]] {
    set leaf [lindex $near 1]
    set ancestors [ungated_ancestors $leaf]
    if {![llength $ancestors]} continue
    lappend candidates [[$leaf findITerm Y] getNet] [$leaf getName]/Y
    foreach stage [concat [list $leaf] [lrange $ancestors 0 end-1]] {
      lappend candidates [[$stage findITerm A] getNet] [$stage getName]/A
    }
    break
  }
  set best ""
  set best_error Inf
  foreach {net pin_name} $candidates {
    set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [expr {[$pin xCenter] - [$buffer_master getWidth] / 2}] [$pin yCenter]
  $buffer setPlacementStatus PLACED
  return [list $inst $buffer $candidates]
}

# Move a tap once its buffer and wires are measured
# The first choice assumes sram_buffer_delay_ps from tap to pin. Where the
# tap lies far from the pin, as at the top, the wire adds to that. The
# measured delay from the buffer's input to the pin replaces the estimate,
# and the tap moves when the pin then lands more than a quarter of the
# lead from its target.
proc correct_tap {hung pin_target} {
  global sram_clock_lead_ps
  lassign $hung inst buffer candidates
  set buffer_input [$buffer getName]/A
  set arrival ""
  foreach pin [get_pins -hierarchical */clk] {
    if {[get_full_name [get_cells -of_objects $pin]] eq [string map {\\ {}} [$inst getName]]} {
      set arrival [get_property $pin arrival_max_rise]
    }
  }
  if {$arrival eq ""} {
    error "correct_tap: no clock pin found on [$inst getName]"
  }
  if {abs($arrival - $pin_target) <= $sram_clock_lead_ps / 4.0} {
    return 0
  }
  set delay [expr {$arrival - [get_property [get_pins $buffer_input] arrival_max_rise]}]
  set best ""
  set best_error Inf
  foreach {net candidate} $candidates {
    set error [expr {abs([get_property [get_pins $candidate] arrival_max_rise] + $delay - $pin_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] eq $best} {
    return 0
  }
  $input disconnect
  $input connect $best
  puts "Tap of [$inst getName] moved: pin at [format %.1f $arrival] ps against [format %.1f $pin_target], buffer and wires [format %.1f $delay] ps"
  return 1
}

estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk ss]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
set hung {}
foreach entry $sram_clocks {
  incr count
  lappend hung [hang_on_tree [lindex $entry 0] [expr {$mean - $sram_clock_lead_ps - $sram_buffer_delay_ps}] \
    sram_clkbuf_$count sram_clknet_$count] $sram_clock_lead_ps
}

# Partition clock pins
# A partition's registers sit a whole tree below its clock pin, so the pin
# takes a tap that much earlier than the top's registers, less its buffer.
set count 0
foreach entry $block_clocks {
  incr count
  lappend hung [hang_on_tree [lindex $entry 0] [expr {$mean - $block_clock_latency_ps - $sram_buffer_delay_ps}] \
    block_clkbuf_$count block_clknet_$count] $block_clock_latency_ps
}
estimate_parasitics -placement
repair_clock_nets
legalize_tree

# The taps are judged once the tree is legalized, since legalization moves
# the tree's buffers out of the partitions and changes its arrivals.
# Their targets count from the mean arrival of the legalized tree, which
# lay 74 ps before that of the tree as built in the top's run T8. A moved
# tap loads the net it joins, with its buffer and its wire, and the
# registers below that net arrive later: in the top's run T9 the mean rose
# by 32 ps after seven taps had moved once. The settings say how many times
# the taps are judged (tap_passes): judged again against the new mean, the
# top's mean rose further at every pass (run T10).
for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk ss]
  set moved 0
  foreach {entry lead} $hung {
    incr moved [correct_tap $entry [expr {$mean - $lead}]]
  }
  puts [format "Tap pass %d: mean arrival %.1f ps, %d taps moved" $pass $mean $moved]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  repair_clock_nets
  legalize_tree
}

# Taps on branches of their own
# Where the settings give a pad buffer (tap_pad_buffer), each macro's tap
# leaves the register tree and starts a branch of its own at the root: its
# tap buffer moves beside the root buffer, a pad buffer stands in each
# channel that the branch crosses on its way to the pin, and further pads
# beside the pin make up the rest of the delay to the pin's target. A tap on
# the register tree lands on the nearest level of the tree, tens of
# picoseconds from its target, and moving it up the tree loads the tree's
# upper nets with the tap's wire, so that every register arrives later
# (the mean rose by 69 ps in one such round). A branch loads the root with
# one buffer input and leaves the tree and its mean arrival as they are.
# Each round measures every pin again and adds or takes away pads beside the
# pin, up to tap_pad_rounds.
source flow/taps.tcl

if {[info exists tap_pad_buffer]} {
  set pad_master [[ord::get_db] findMaster $tap_pad_buffer]
  set route_master [[ord::get_db] findMaster $tap_route_buffer]
  set pad_count 0
  set unit [$block getDbUnitsPerMicron]

  # The root buffer is the one that the clock port drives
  set root_buffer ""
  foreach term [[[$block findBTerm clk] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set root_buffer [$term getInst]
    }
  }
  if {$root_buffer eq ""} {
    error "no root buffer on the clock port's net"
  }
  set root_net [[$root_buffer findITerm Y] getNet]
  lassign [$root_buffer getLocation] root_x root_y
  set root_x [expr {$root_x / double($unit)}]
  set root_y [expr {$root_y / double($unit)}]

  # Channels: the gaps between the hardened blocks, as centre lines in y
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $synth_blackboxes} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set channels {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend channels [expr {([lindex $spans $i-1 1] + [lindex $spans $i 0]) / 2.0}]
  }

  set offset 0
  foreach {entry lead} $hung {
    lassign $entry inst buffer
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $root_net
    # The buffer leaves the fence it was legalized into near the pin, or the
    # legalizer would take it back there; it joins the root's fence.
    set group [$buffer getGroup]
    if {$group ne "NULL"} {
      $group removeInst $buffer
    }
    $buffer setLocation [expr {round(($root_x + $offset) * $unit)}] [expr {round($root_y * $unit)}]
    set offset [expr {$offset + 1.0}]
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {[$box xCenter] / double($unit)}]
    set pin_y [expr {[$box yCenter] / double($unit)}]
    set crossed {}
    foreach y $channels {
      if {($y > $root_y + 6 && $y < $pin_y - 6) || ($y < $root_y - 6 && $y > $pin_y + 6)} {
        lappend crossed [list [expr {abs($y - $root_y)}] $y]
      }
    }
    foreach crossing [lsort -real -index 0 $crossed] {
      add_pad $inst tap_route $route_master [list $pin_x [lindex $crossing 1]]
    }
  }
  legalize_tree

  for {set round 1} {$round <= $tap_pad_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk ss]
    set changed 0
    foreach {entry lead} $hung {
      set inst [lindex $entry 0]
      incr changed [pad_tap $inst [expr {[tap_reference $inst $mean] - $lead}]]
    }
    puts [format "Pad round %d: mean arrival %.1f ps, %d taps changed" $round $mean $changed]
    if {!$changed} {
      break
    }
    legalize_tree
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk ss]
  foreach {entry lead} $hung {
    set inst [lindex $entry 0]
    puts [format "Tap of %s: pin at %.1f ps against %.1f ps" [$inst getName] \
      [macro_clock_arrival $inst] [expr {[tap_reference $inst $mean] - $lead}]]
  }
}

# The partitions' long branches under the tree's rule
# Where the settings ask for it (block_branch_ndr), the nets of each
# partition's branch that run from the root to the pads beside its pin
# (block_clknet_*, tap_routenet_*) take the non-default rule that the tree
# builder gave its root (double spacing). On T24, routed without any rule,
# partition 0's two branch nets ran 185 um each on M7 beside the wires that
# cross the partition: 46.6 of the first net's 54.5 fF was coupling, and
# the branch took 350 ps at SS where 219 ps had been estimated, against
# 83 ps for partition 3's equally long first net (24.5 fF).
if {[info exists block_branch_ndr] && $block_branch_ndr} {
  set rule NULL
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      break
    }
  }
  if {$rule eq "NULL"} {
    error "no clock net carries the tree's non-default rule"
  }
  set ruled 0
  foreach net [$block getNets] {
    if {[string match block_clknet_* [$net getName]] || [string match tap_routenet_* [$net getName]]} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "Non-default rule [$rule getName] on $ruled branch nets"
}

# The tree's trunk under its rule
# Where the settings ask for it (clock_trunk_ndr), every net of the tree
# that drives a cell of the tree (a buffer, inverter or clock gate), not
# only registers and macros, takes the same rule. On T25e's routed wires,
# where only the root and the partitions' branches had it, the 79 other
# trunk nets over 20 fF carried 55.6% of their capacitance as coupling
# (clknet_7_41_0_clk: 44.0 of 52.3 fF), and the top's worst hold path
# (-55.0 ps at FF, inside the broadcast FIFO) had 121 ps of skew between
# two leaves of one region, 123 ps of it in the stage after that net; the
# branch nets under the rule carried 25.6 fF with 11.9 fF of coupling
# (block_clknet_1, against 54.5 fF with 46.6 fF on T24 without it).
if {[info exists clock_trunk_ndr] && $clock_trunk_ndr} {
  set rule NULL
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      break
    }
  }
  if {$rule eq "NULL"} {
    error "no clock net carries the tree's non-default rule"
  }
  set ruled 0
  set leaves 0
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set trunk 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      # The tree builder's dummy loads (clkload*) drive nothing
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set trunk 1
          lappend nets [$output getNet]
        }
      }
    }
    if {!$trunk} {
      incr leaves
    } elseif {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  if {!$ruled} {
    error "clock_trunk_ndr: no trunk net left without the rule"
  }
  puts "Non-default rule [$rule getName] on $ruled more trunk nets; $leaves leaf nets without it"
}

# The tree stays where it is
# Legalizing the hold buffers at the top moved cells by 278,000 um in all,
# and may take any cell up to 1,500 um away. Every buffer, inverter and
# clock gate of the tree is held firm from here on, so that the taps set
# above stay where they were judged.
set firm 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr firm
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Clock tree cells held firm: $firm"

# Scan order along the tree
# Stitched by location before the tree, a chain passes from one leaf to
# another at almost every step, and the shift path from a register to the
# next one's scan input then has its launch and capture clocks apart from
# high in the tree, where the derates part them: on T29's tree, with the
# hold buffers taken out, 5,678 endpoints missed hold at FF, 3,659 of them
# scan inputs. Where the settings ask for it (scan_reorder_leaves), each
# chain's own segment is traced from the last partition's scan output, its
# registers are grouped by the net that clocks them, the groups are taken
# in the order of their mean place in the chain, each group's registers in
# their own order, and the scan inputs are connected again so. A chain keeps
# its registers and its length, and so its inversion. Buffers that fed only
# a scan input are removed. The stitching record is written again.
proc scan_next {net} {
  # The register whose scan input the net reaches, through buffers, or the
  # scan output port's net
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach n $front {
      if {[llength [$n getBTerms]]} {
        return [list port $n]
      }
      foreach term [$n getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV)} $master] && ![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return {}
}
proc reorder_scan_by_leaf {record} {
  global scan_chains scan_blocks scan_reorder_window
  set block [ord::get_db_block]
  set handle [open $record]
  set old [split [read $handle] "\n"]
  close $handle
  set out [list "# Scan chains, written by flow/scan_stitch.py for [$block getName] and ordered along the clock tree by flow/cts.tcl"]
  set moved 0
  set removed 0
  set transitions_before 0
  set transitions_after 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set last [$block findInst [lindex $scan_blocks end]]
    set start [[$last findITerm "scan_out\[$k\]"] getNet]
    set flops {}
    set net $start
    while {1} {
      set step [scan_next $net]
      if {![llength $step]} {
        error "scan reorder: chain $k breaks after [llength $flops] registers"
      }
      lassign $step kind object
      if {$kind eq "port"} {
        set end_net $object
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        error "scan reorder: chain $k does not end"
      }
    }
    # The scan output port's net: its driver's input takes the last register
    set port_buffer ""
    foreach term [$end_net getITerms] {
      if {[$term isOutputSignal]} {
        set port_buffer [$term getInst]
      }
    }
    # Groups by clock net, in the order of their mean place. A clock net's
    # registers that lie further apart along the chain than
    # scan_reorder_window places form groups of their own, since the chain
    # passes a leaf more than once (down the strip's west half and back up
    # its east half) and one group would join the two passes by a long wire.
    set by_clock [dict create]
    set index 0
    set previous ""
    foreach inst $flops {
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$clock ne $previous} {
        incr transitions_before
      }
      set previous $clock
      dict lappend by_clock $clock [list $index $inst]
      incr index
    }
    set groups [dict create]
    dict for {clock members} $by_clock {
      set part 0
      set last -Inf
      foreach member $members {
        if {[lindex $member 0] - $last > $scan_reorder_window} {
          incr part
        }
        set last [lindex $member 0]
        dict lappend groups "$clock $part" $member
      }
    }
    set ranked {}
    dict for {clock members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ranked [list [expr {double($sum) / [llength $members]}] $clock]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
      foreach member [dict get $groups [lindex $entry 1]] {
        lappend order [lindex $member 1]
      }
    }
    incr transitions_after [dict size $groups]
    # Connect again: each scan input to the previous register's output
    set feeders {}
    set net $start
    foreach inst $order {
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      if {$old_net ne $net} {
        $si disconnect
        $si connect $net
        lappend feeders $old_net
        incr moved
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {$port_buffer ne "" && ![[$port_buffer getMaster] isBlock] && [regexp {^(BUF|INV)} [[$port_buffer getMaster] getName]]} {
      set input [$port_buffer findITerm A]
      if {[$input getNet] ne $net} {
        lappend feeders [$input getNet]
        $input disconnect
        $input connect $net
      }
    } elseif {[llength [$end_net getITerms]] == 0} {
      set bterm [lindex [$end_net getBTerms] 0]
      $bterm disconnect
      $bterm connect $net
    } else {
      error "scan reorder: scan_out\[$k\] is driven by an unexpected cell"
    }
    # Buffers left driving nothing
    while {[llength $feeders]} {
      set n [lindex $feeders 0]
      set feeders [lrange $feeders 1 end]
      if {[llength [$n getBTerms]]} continue
      set loads 0
      set driver ""
      foreach term [$n getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        } elseif {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$loads || $driver eq ""} continue
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $n
      incr removed
      if {$upstream ne "NULL"} {
        lappend feeders $upstream
      }
    }
    # Record
    set length 0
    foreach line $old {
      if {[regexp "^chain $k \\S+ \\S+ length (\\d+)" $line -> length]} break
    }
    if {!$length} {
      error "scan reorder: chain $k not in $record"
    }
    lappend out "chain $k scan_in\[$k\] scan_out\[$k\] length $length inverting [expr {$length % 2}]"
    foreach name $scan_blocks {
      lappend out "  $name chain $k"
    }
    foreach inst $order {
      lappend out "  [string map {\\ {}} [$inst getName]]"
    }
  }
  set handle [open $record w]
  puts $handle [join $out "\n"]
  close $handle
  puts "Scan reorder: $moved scan inputs moved, $removed buffers removed, clock changes along the chains $transitions_before before and $transitions_after after"
}
if {[info exists scan_reorder_leaves] && $scan_reorder_leaves} {
  reorder_scan_by_leaf $build/scan_chains.txt
}

# Constraints against the built tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc_strict $sdc_files(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and capacitance on the shift tree
# Where the settings give rounds (tree_slew_rounds), the scan_en tree's
# nets, traced from the port through its buffers, are repaired again for
# slew and capacitance on the placed database, with scan_en's case analysis
# lifted and every other net held untouched, and legalized, round after
# round. At the top, legalization had moved the tree's buffers from over
# the partitions into the channels, and the sign-off of T22 found its
# buffers each driving 9 to 19 registers over 600 to 980 um, up to 3.16 ns
# of slew at SS. Repairing every net so (run T23, two rounds before the
# setup repair and two after the hold buffers) took T22's clock-tree
# database from 2,267 pins over the slew limit to 609, but added 6,682
# buffers that legalization spread through the channels: global route then
# ended with 102,608 of overflow where T22's had none.
proc shift_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set nets [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} continue
        set output [[$load getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && ![dict exists $nets [[$output getNet] getName]]} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $nets]
}
proc repair_slew_rounds {} {
  global tree_slew_rounds tree_slew_margin hold_displacement
  if {![info exists tree_slew_rounds]} {
    return
  }
  for {set round 1} {$round <= $tree_slew_rounds} {incr round} {
    estimate_parasitics -placement
    set names [shift_tree_nets]
    puts "Shift tree round $round: [llength $names] nets"
    set tree {}
    foreach name $names {
      set net [get_nets -quiet $name]
      if {![llength $net]} {
        error "shift tree net $name not found by the timer"
      }
      lappend tree $net
    }
    set_dont_touch [get_nets *]
    unset_dont_touch $tree
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $tree_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_touch [get_nets *]
    join_fences
    detailed_placement -max_displacement $hold_displacement
  }
  estimate_parasitics -placement
}
repair_slew_rounds

# Setup, then hold at both corners
# Legalizing the hold buffers moves cells on setup paths, so setup is
# repaired once more after they are placed.
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
repair_hold
join_fences
detailed_placement -max_displacement $hold_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
join_fences
detailed_placement -max_displacement $hold_displacement
optimize_mirroring
global_connect

save_stage 4_cts

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
set handle [open $reports/4_cts_sram_clocks.txt w]
foreach pin [get_pins -hierarchical */clk -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni [concat $sram_masters $synth_blackboxes]} continue
  puts $handle [format "%-60s %8.1f" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - [mean_clock_arrival clk ss]}]]
}
close $handle
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ff > $reports/4_cts_hold_ff.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner ss > $reports/4_cts_hold_ss.rpt
set summary [open $reports/4_cts_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "mean_clock_arrival_ss_ps [format %.1f [mean_clock_arrival clk ss]]"
puts $summary "mean_clock_arrival_ff_ps [format %.1f [mean_clock_arrival clk ff]]"
report_check_types -max_slew -max_capacitance -violators -corner ss > $reports/4_cts_drv.rpt
set handle [open $reports/4_cts_drv.rpt]
set violators [regexp -all {VIOLATED} [read $handle]]
close $handle
puts $summary "slew_capacitance_violators_ss $violators"
close $summary
