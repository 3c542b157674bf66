# Session set-up for every OpenROAD stage

source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

proc read_views {{corners {ss ff}}} {
  global tech_lef cell_lefs sram_lefs libs sram_libs block_lefs block_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }

  # Standard cells first, so that the session works in ps and fF
  # The kit's Liberty has timing groups on output pins that OpenSTA warns
  # about by the thousand, so that one message is silenced.
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $libs($corner) $sram_libs $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_database {stage {corners {ss ff}}} {
  global build dont_use_cells place_padding
  read_views $corners
  read_db $build/$stage.odb
  set_dont_use $dont_use_cells
  # Masters that the settings pad by sites on each side, for every placement
  # and legalization of the session
  if {[info exists place_padding]} {
    foreach {masters sites} $place_padding {
      set_placement_padding -masters $masters -left $sites -right $sites
    }
  }
}

# Constraints that name nothing stop the run
# Every object query in the SDC must find something, because an empty query
# silently drops its constraint.
proc read_sdc_strict {path} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict_$query] eq ""} {
      rename ::$query ::strict_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::strict_QUERY {*}$args]]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
          error "QUERY $args matches nothing"
        }
        return $found
      }]
    }
  }
  set status [catch {read_sdc $path} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    error "$path: $message"
  }
}

# Fences
# Repair buffers join no fence, and where the fences cover every row they
# would find no place. Each joins the fence that it stands in, or else the
# nearest one, and moves to that fence's edge, since the legalizer only
# looks a few rows away.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$block findGroup [$region getName]] [$box yMin] [$box yMax]]
  }
  if {![llength $fences]} {
    return
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set y [lindex [$inst getLocation] 1]
    set best ""
    set distance Inf
    foreach fence $fences {
      lassign $fence group low high
      set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
      if {$away < $distance} {
        set best $group
        set distance $away
        set inside [expr {$y < $low ? $low : min($y, $high - [[$inst getMaster] getHeight])}]
      }
    }
    $best addInst $inst
    if {$distance > 0} {
      $inst setLocation [lindex [$inst getLocation] 0] $inside
    }
  }
}

# Hold repair in rounds
# One call of repair_timing -hold can stop with RSZ-0064 long before the
# margin is met (at the top's clock tree, -178 ps to -69 ps and then no
# further), while a second call on the same database goes on to meet it.
# The repair is called again while it still gains, up to five rounds.
proc repair_hold {} {
  global hold_margin_ps hold_buffer_percent
  block_hold_uncertainty 1
  set before [worst_slack -min]
  for {set round 1} {$round <= 5} {incr round} {
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
    set after [worst_slack -min]
    puts [format "Hold round %d: %.1f ps to %.1f ps" $round $before $after]
    if {$after >= $hold_margin_ps || $after <= $before + 0.5} {
      break
    }
    set before $after
  }
  block_hold_uncertainty 0
}

# Hold margin at the hardened blocks' inputs
# Where the settings give it (block_hold_uncertainty_ps), the blocks' clock
# pins take that hold uncertainty in place of the clock's while the flow
# repairs or swaps for hold, so that their inputs get a wider margin than
# the level's own registers. Sign-off reads the SDC alone.
proc block_hold_uncertainty {on} {
  global block_hold_uncertainty_ps synth_blackboxes
  if {![info exists block_hold_uncertainty_ps] || ![info exists synth_blackboxes]} {
    return
  }
  set pins {}
  # The global route runs on a copy of the block's master under a name of
  # its own (flow/global_route.tcl), so masters count by their prefix.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach name $synth_blackboxes {
      if {[string match ${name}* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/clk]
      }
    }
  }
  if {![llength $pins]} {
    error "block_hold_uncertainty: no block clock pin found"
  }
  if {$on} {
    set_clock_uncertainty -hold $block_hold_uncertainty_ps $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Stage end
proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
