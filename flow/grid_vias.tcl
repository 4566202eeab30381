source flow/corners.tcl
source flow/grid_crossings.tcl
read_db $::env(GRID_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set lower [$tech findLayer M5]

# crossings before
set open [report_open_crossings M5 M6]

# cut pattern of the grid's own M5 to M6 arrays
# Rows and columns are read from the largest array that the grid stage placed, so that a new array has the same
# cut size, pitch and enclosure.
set template NULL
set template_cuts 0
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
    continue
  }
  set cuts [llength [lsearch -all -inline -exact [lmap box [$via getBoxes] {[$box getTechLayer] getName}] V5]]
  if {$cuts > $template_cuts} {
    set template $via
    set template_cuts $cuts
  }
}
if {$template eq "NULL"} {
  error "no M5 to M6 via array in the grid to take the cut pattern from"
}
set cut_x {}
set cut_y {}
foreach box [$template getBoxes] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "V5"} {
    lappend cut_x [list [$box xMin] [$box xMax]]
    lappend cut_y [list [$box yMin] [$box yMax]]
  } elseif {$layer eq "M5"} {
    set lower_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$layer eq "M6"} {
    set upper_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cut_x [lsort -unique -integer -index 0 $cut_x]
set cut_y [lsort -unique -integer -index 0 $cut_y]
set cut_height [expr {[lindex $cut_y 0 1] - [lindex $cut_y 0 0]}]
set cut_pitch [expr {[lindex $cut_y 1 0] - [lindex $cut_y 0 0]}]
set enclosure [expr {[lindex $cut_y 0 0] - [lindex $lower_box 1]}]
set upper_half_width [expr {[lindex $upper_box 2]}]
puts [format "cut pattern of %s: %d columns, cut %d nm high at a pitch of %d nm, M5 enclosure %d nm" \
  [$template getName] [llength $cut_x] $cut_height $cut_pitch $enclosure]

# M5 shapes of every other wire, which an extended strap must clear
# A strap is wide metal, so the technology LEF asks for the spacing of its width on every side, ends included,
# which is more than the rules of a plain wire's end.
# The M5 pads of vias count too, since a pad can reach past the end of its wire.
proc via_pads {via origin layer} {
  lassign $origin x y
  set pads {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]]
    }
  }
  return $pads
}

set obstacles {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach pad [via_pads $via [$shape getViaXY] M5] {
          lappend obstacles [list {*}$pad [$net getName]]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach pad [via_pads $via [$box getViaXY] M5] {
          lappend obstacles [list {*}$pad [$net getName]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] $box]
      }
    }
  }
}

# repair
# The strap on M5 is extended along its own track to the far edge of the M6 strap, or as far as the nearest
# other M5 shape allows, and the largest array of the grid's cut pattern that fits the new overlap is placed in
# its middle.
set added 0
set marks [open $::env(GRID_BUILD)/grid_marks.txt w]
foreach crossing $open {
  lassign [dict get $crossing lower] x0 y0 x1 y1 strap
  lassign [dict get $crossing upper] ux0 uy0 ux1 uy1
  set net [$block findNet [dict get $crossing net]]
  if {$x0 < $ux0 || $x1 > $ux1} {
    error "open crossing at [format_box [dict get $crossing overlap]]: the M5 strap is not covered by the M6 strap across its width"
  }

  # extension down or up to the M6 strap's far edge
  set tip_spacing [$lower getSpacing [expr {$x1 - $x0}]]
  set side_spacing $tip_spacing
  if {$y0 > $uy0} {
    set limit $uy0
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1 name box
      if {$box eq $strap} {
        continue
      }
      if {$ox1 + $side_spacing <= $x0 || $ox0 - $side_spacing >= $x1 || $oy0 >= $y0 || $oy1 + $tip_spacing <= $limit} {
        continue
      }
      set limit [expr {$oy1 + $tip_spacing}]
      puts "  $name on M5 at [format_box [lrange $obstacle 0 3]] stops the extension"
    }
    set extension [list $x0 $limit $x1 $y0]
    set overlap_low $limit
    set overlap_high [expr {min($y1, $uy1)}]
  } elseif {$y1 < $uy1} {
    set limit $uy1
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1 name box
      if {$box eq $strap} {
        continue
      }
      if {$ox1 + $side_spacing <= $x0 || $ox0 - $side_spacing >= $x1 || $oy1 <= $y1 || $oy0 - $tip_spacing >= $limit} {
        continue
      }
      set limit [expr {$oy0 - $tip_spacing}]
      puts "  $name on M5 at [format_box [lrange $obstacle 0 3]] stops the extension"
    }
    set extension [list $x0 $y1 $x1 $limit]
    set overlap_low [expr {max($y0, $uy0)}]
    set overlap_high $limit
  } else {
    error "open crossing at [format_box [dict get $crossing overlap]]: the M5 strap already spans the M6 strap"
  }

  # rows of cuts in the new overlap
  set height [expr {$overlap_high - $overlap_low}]
  set rows [expr {($height - 2 * $enclosure - $cut_height) / $cut_pitch + 1}]
  if {$rows < 1} {
    error "open crossing at [format_box [dict get $crossing overlap]]: no row of cuts fits in [expr {double($height) / $dbu}] um"
  }

  # the array's shapes around its origin
  set span [expr {($rows - 1) * $cut_pitch + $cut_height}]
  set half [expr {$height / 2}]
  set boxes [list [list M5 [expr {-($x1 - $x0) / 2}] [expr {-$span / 2 - $enclosure}] [expr {($x1 - $x0) / 2}] \
    [expr {$span - $span / 2 + $enclosure}]] [list M6 [expr {-$upper_half_width}] [expr {-$half}] $upper_half_width \
    [expr {$height - $half}]]]
  for {set row 0} {$row < $rows} {incr row} {
    set cy [expr {-$span / 2 + $row * $cut_pitch}]
    foreach column $cut_x {
      lappend boxes [list V5 [lindex $column 0] $cy [lindex $column 1] [expr {$cy + $cut_height}]]
    }
  }
  set boxes [lsort $boxes]

  # the grid's own array where one has these shapes, or a new one named the same way
  set via NULL
  foreach candidate [$block getVias] {
    set shapes [lsort [lmap box [$candidate getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]}]]
    if {$shapes eq $boxes} {
      set via $candidate
      break
    }
  }
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block [format "VIA56_%d_%d_%d_%d_eco" $rows [llength $cut_x] $cut_pitch $height]]
    foreach box $boxes {
      lassign $box layer bx0 by0 bx1 by1
      odb::dbBox_create $via [$tech findLayer $layer] $bx0 $by0 $bx1 $by1
    }
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {$overlap_low + $height / 2}]

  # the strap's piece and the array, as stripes of the net's grid
  set swire [odb::dbSWire_create $net ROUTED]
  lassign $extension ex0 ey0 ex1 ey1
  if {$ey1 > $ey0} {
    odb::dbSBox_create $swire $lower $ex0 $ey0 $ex1 $ey1 STRIPE
  }
  odb::dbSBox_create $swire $via $x $y STRIPE
  incr added
  puts $marks [format "%.3f %.3f %.3f %.3f %s" [expr {double($x0) / $dbu}] [expr {double(min($ey0, $y - $half)) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double(max($ey1, $y + $height - $half)) / $dbu}] [$via getName]]
  puts [format "added %s on %s at (%.3f, %.3f), M5 extended over %s" [$via getName] [$net getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [format_box $extension]]
}
close $marks
puts "arrays added: $added"

# crossings after
set left [report_open_crossings M5 M6]
if {[llength $left] > 0} {
  error "[llength $left] crossings still have no via"
}

write_db $::env(GRID_BUILD)/final.odb
write_def $::env(GRID_BUILD)/final.def
write_verilog $::env(GRID_BUILD)/final.v

# timing on extracted wires
set ::clock_tree_built 1
define_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(GRID_BUILD)/reports
file mkdir $reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(GRID_BUILD)/final.spef
read_spef $::env(GRID_BUILD)/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
