# Crossings of one supply net's straps on two adjacent layers that have no via between them. A crossing is any
# overlap of positive area between a shape on the lower layer and one on the upper layer of the same net's
# special wires; it is open when no via of that layer pair overlaps it.

proc supply_layer_shapes {net lower upper} {
  set shapes [dict create $lower {} $upper {} vias {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
          dict lappend shapes vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq $lower || $layer eq $upper} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
  }
  return $shapes
}

# each open crossing as a dict: net, lower and upper shape, their overlap
proc open_supply_crossings {net lower upper} {
  set shapes [supply_layer_shapes $net $lower $upper]

  # vias in bins of 2 um along x
  set bins [dict create]
  foreach via [dict get $shapes vias] {
    lassign $via x0 y0 x1 y1
    for {set bin [expr {$x0 / 2000}]} {$bin <= $x1 / 2000} {incr bin} {
      dict lappend bins $bin $via
    }
  }

  set open {}
  foreach low [dict get $shapes $lower] {
    lassign $low lx0 ly0 lx1 ly1
    foreach high [dict get $shapes $upper] {
      lassign $high hx0 hy0 hx1 hy1
      set ox0 [expr {max($lx0, $hx0)}]
      set oy0 [expr {max($ly0, $hy0)}]
      set ox1 [expr {min($lx1, $hx1)}]
      set oy1 [expr {min($ly1, $hy1)}]
      if {$ox0 >= $ox1 || $oy0 >= $oy1} {
        continue
      }
      set joined 0
      set candidates {}
      for {set bin [expr {$ox0 / 2000}]} {$bin <= $ox1 / 2000} {incr bin} {
        if {[dict exists $bins $bin]} {
          lappend candidates {*}[dict get $bins $bin]
        }
      }
      foreach via $candidates {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $ox1 && $vx1 > $ox0 && $vy0 < $oy1 && $vy1 > $oy0} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend open [dict create net [$net getName] lower $low upper $high overlap [list $ox0 $oy0 $ox1 $oy1]]
      }
    }
  }
  return $open
}

proc format_box {box} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# every open crossing of every supply net on one line each, and their number
proc report_open_crossings {lower upper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach crossing [open_supply_crossings $net $lower $upper] {
      lassign [dict get $crossing overlap] x0 y0 x1 y1
      puts [format "open crossing %s %s-%s at %s, overlap %.3f x %.3f um" [dict get $crossing net] $lower $upper \
        [format_box [dict get $crossing overlap]] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
      lappend found $crossing
    }
  }
  puts "open crossings $lower-$upper: [llength $found]"
  return $found
}
