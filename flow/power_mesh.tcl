# Top supply mesh: M8 and M9 straps at the mesh pitch, with their vias
#
# Sourced by the final stage of the top, on the routed database. The
# floorplan's grid (flow/pdn_top.tcl) lays M8 and M9 straps every 25 um for
# each rail; this stage adds the straps between them, at the same offsets
# and widths, every top_mesh_pitch_um, and the vias where a new strap
# crosses a strap of its own rail: V8 to the other of M8 and M9, V7 down to
# an M7 strap that spans the whole M8 strap. M8 and M9 carry no signal
# wire (detailed routing ends at M7), so the routed wires are untouched.
#
# Reason: with straps every 25 um, the static drop of run T16 was 4.69% on
# VDD and 4.49% on VSS against the top's 2.0%, and its spread follows the
# distance from the nearest feed point (median 0.63% in c23, beside the
# feed row at y = 275 um, and 2.0% in c01 and c12, midway between rows),
# which is the resistance of the M8 and M9 straps at 0.4 ohm a square.
# The same database with straps every 5 um read 2.30% and 2.07%, medians
# 0.4 to 0.5% in every region; what is left are rows of wire buffers beside
# the partitions' edges, fed along their M1 and M2 rails.
#
# The V8 arrays are seven cuts square at twice the floorplan's cut pitch:
# at about 1 mA a crossing their resistance adds well under 0.1 mV, and
# they keep the added cut count, which the layout checks read flat, to a
# quarter.

proc mesh_strap_positions {block net layer} {
  # Lower edges of a rail's straps on a layer, across the die
  set edges {}
  set width 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$layer eq "M8"} {
        lappend edges [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      } else {
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $edges
}

proc mesh_via {block name template rows cols} {
  # A via like the template with fewer cuts at a wider pitch, centred the same
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [[$block findVia $template] getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set span_x [expr {[$params getNumCutCols] * $cut_x + ([$params getNumCutCols] - 1) * [$params getXCutSpacing]}]
  set span_y [expr {[$params getNumCutRows] * $cut_y + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
  set spacing_x [expr {($span_x - $cols * $cut_x) / ($cols - 1)}]
  set spacing_y [expr {($span_y - $rows * $cut_y) / ($rows - 1)}]
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $params setXCutSpacing $spacing_x
  $params setYCutSpacing $spacing_y
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [[$block findVia $template] getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc mesh_strap_blocked {taken low high space} {
  # Whether a strap from low to high comes within space of a strap in taken
  foreach edges $taken {
    lassign $edges taken_low taken_high
    if {$taken_low < $high + $space && $taken_high > $low - $space} {
      return 1
    }
  }
  return 0
}

proc add_power_mesh {pitch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set floor_pitch [expr {round(25.0 * $dbu)}]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set v89 [mesh_via $block mesh_via8_9_7x7 via8_9_1600_1600_14_14_114_114 7 7]
  set v78 [$block findVia via7_8_544_1600_21_7_78_78]
  if {$v78 eq "NULL"} {
    error "power mesh: the floorplan's M7-to-M8 via is missing"
  }
  set added_straps 0
  set added_vias 0
  set skipped_straps 0
  # Every strap already on M8 and M9, of either rail: a new strap keeps the
  # layer's spacing from each (the floorplan's grid lays one strap a rail off
  # the pitch, in channels c23 and c12, and a mesh strap over it put two via
  # arrays a cut pitch out of step: V7.S, V8.S and V8.W in run T25e)
  set m8_taken {}
  set m9_taken {}
  foreach name {VDD VSS} {
    foreach edges [mesh_strap_positions $block [$block findNet $name] M8] {
      lappend m8_taken [lrange $edges 0 1]
    }
    foreach edges [mesh_strap_positions $block [$block findNet $name] M9] {
      lappend m9_taken [lrange $edges 0 1]
    }
  }
  set m8_space [$m8 getSpacing]
  set m9_space [$m9 getSpacing]
  if {$m8_space <= 0 || $m9_space <= 0} {
    error "power mesh: no spacing rule for M8 or M9"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set rows [mesh_strap_positions $block $net M8]
    set columns [mesh_strap_positions $block $net M9]
    if {![llength $rows] || ![llength $columns]} {
      error "power mesh: $name has no M8 or M9 strap"
    }
    # The floorplan's straps of the regular pitch give the offset and width
    set row_edges [lsort -integer [lmap row $rows {lindex $row 0}]]
    set column_edges [lsort -integer [lmap column $columns {lindex $column 0}]]
    set row_width [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set column_width [expr {[lindex $columns 0 1] - [lindex $columns 0 0]}]
    set row_base [expr {[lindex $row_edges 0] % $pitch}]
    set column_base [expr {[lindex $column_edges 0] % $pitch}]
    set row_x0 [lindex $rows 0 2]
    set row_x1 [lindex $rows 0 3]
    set column_y0 [lindex $columns 0 2]
    set column_y1 [lindex $columns 0 3]

    set new_rows {}
    for {set y $row_base} {$y + $row_width <= [$core yMax]} {incr y $pitch} {
      if {$y < [$core yMin] || [lsearch -exact -integer $row_edges $y] >= 0} {
        continue
      }
      if {[mesh_strap_blocked $m8_taken $y [expr {$y + $row_width}] $m8_space]} {
        incr skipped_straps
        continue
      }
      odb::dbSBox_create $swire $m8 $row_x0 $y $row_x1 [expr {$y + $row_width}] STRIPE
      lappend new_rows $y
      incr added_straps
    }
    set new_columns {}
    for {set x $column_base} {$x + $column_width <= [$core xMax]} {incr x $pitch} {
      if {$x < [$core xMin] || [lsearch -exact -integer $column_edges $x] >= 0} {
        continue
      }
      if {[mesh_strap_blocked $m9_taken $x [expr {$x + $column_width}] $m9_space]} {
        incr skipped_straps
        continue
      }
      odb::dbSBox_create $swire $m9 $x $column_y0 [expr {$x + $column_width}] $column_y1 STRIPE
      lappend new_columns $x
      incr added_straps
    }

    # V8 wherever a new strap crosses one of the other layer
    # (straps off the pitch, as the grid lays in some channels, are left as they are)
    set all_rows $new_rows
    foreach y $row_edges {
      if {$y % $pitch == $row_base} {
        lappend all_rows $y
      }
    }
    set all_columns [lsort -integer [concat $column_edges $new_columns]]
    foreach y $all_rows {
      foreach x $all_columns {
        if {[lsearch -exact -integer $new_rows $y] < 0 && [lsearch -exact -integer $new_columns $x] < 0} {
          continue
        }
        odb::dbSBox_create $swire $v89 [expr {$x + $column_width / 2}] [expr {$y + $row_width / 2}] STRIPE
        incr added_vias
      }
    }

    # V7 from each new M8 strap to the M7 straps that span it
    set m7_straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach y $new_rows {
      foreach strap $m7_straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 - $x0 != 544 || $y0 > $y || $y1 < $y + $row_width} {
          continue
        }
        odb::dbSBox_create $swire $v78 [expr {($x0 + $x1) / 2}] [expr {$y + $row_width / 2}] STRIPE
        incr added_vias
      }
    }
  }
  puts "Power mesh: $added_straps M8 and M9 straps and $added_vias vias added at a $pitch_um um pitch,\
    $skipped_straps left out beside a strap already there"
}
