# ----------------------------------------------------------------------
# utilization.tcl : core utilization and bin density of a database
# ----------------------------------------------------------------------

set database      $::env(UTILIZATION_DB)
set density_limit $::env(UTILIZATION_LIMIT)
set bin_um        20.0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um2 {area} {
  global dbu
  expr {$area / $dbu / $dbu}
}

proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] cells unplaced, first [lindex $unplaced 0]"
}

set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  fail "$database has no core area"
}

# ----------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------

# Taps, filler and decaps are known by their LEF class, and by name in
# case a library gives them the plain CORE class
set cells      {}
set cell_area  0.0
set other      0
set other_area 0.0
set macros     0
set macro_area 0.0
set blocked    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set area   [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr other
    set other_area [expr {$other_area + $area}]
  } else {
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![llength $cells]} {
  fail "no standard cell in $database"
}

# The floorplan makes each macro halo a hard placement blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Blocked area
# ----------------------------------------------------------------------

# Area of the union of rectangles inside a window, on a grid made of
# their edges
proc covered_area {window rectangles} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  if {![llength $clipped]} {
    return 0.0
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rectangle $clipped {
        lassign $rectangle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set core_window [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free_core_area [expr {$core_area - [covered_area $core_window $blocked]}]

# ----------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------

set bin     [expr {round($bin_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows    [expr {int(ceil(double([$core dy]) / $bin))}]

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set used($column,$row) 0.0
  }
}

# A cell may straddle up to four bins and is split among them
foreach cell $cells {
  lassign $cell x0 y0 x1 y1
  set first_column [expr {max(0, ($x0 - [$core xMin]) / $bin)}]
  set last_column  [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin)}]
  set first_row    [expr {max(0, ($y0 - [$core yMin]) / $bin)}]
  set last_row     [expr {min($rows - 1, ($y1 - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bx0 [expr {[$core xMin] + $column * $bin}]
    set bx1 [expr {min($bx0 + $bin, [$core xMax])}]
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    if {$width <= 0} continue
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set by0 [expr {[$core yMin] + $row * $bin}]
      set by1 [expr {min($by0 + $bin, [$core yMax])}]
      set height [expr {min($y1, $by1) - max($y0, $by0)}]
      if {$height <= 0} continue
      set used($column,$row) [expr {$used($column,$row) + double($width) * $height}]
    }
  }
}

set counted   0
set left_out  0
set worst     -1.0
set histogram [lrepeat 11 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set bx0 [expr {[$core xMin] + $column * $bin}]
    set by0 [expr {[$core yMin] + $row * $bin}]
    set bx1 [expr {min($bx0 + $bin, [$core xMax])}]
    set by1 [expr {min($by0 + $bin, [$core yMax])}]
    set window [list $bx0 $by0 $bx1 $by1]
    set free [expr {double($bx1 - $bx0) * ($by1 - $by0) - [covered_area $window $blocked]}]
    if {$free <= 0} {
      incr left_out
      continue
    }
    incr counted
    set density [expr {$used($column,$row) / $free}]
    set bucket [expr {min(10, int($density * 10))}]
    lset histogram $bucket [expr {[lindex $histogram $bucket] + 1}]
    if {$density > $worst} {
      set worst $density
      set worst_bin [list $column $row $bx0 $by0 $used($column,$row) $free]
    }
  }
}
if {!$counted} {
  fail "every bin of $database lies under a macro"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "utilization: $database"
puts [format "  %-22s %10.1f um2" "core area" [um2 $core_area]]
puts [format "  %-22s %10.1f um2" "free core area" [um2 $free_core_area]]
puts [format "  %-22s %10.1f um2  %6d cells" "standard cells" [um2 $cell_area] [llength $cells]]
puts [format "  %-22s %10.1f um2  %6d cells" "tap, filler and decap" [um2 $other_area] $other]
puts [format "  %-22s %10.1f um2  %6d macros" "macros" [um2 $macro_area] $macros]
puts [format "  %-22s %10.1f %%" "utilization of core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  %-22s %10.1f %%" "cells over free core" [expr {100 * $cell_area / $free_core_area}]]
puts [format "  %-22s %10d of %d, %d under macros" "bins of [format %.0f $bin_um] um" $counted \
  [expr {$columns * $rows}] $left_out]

lassign $worst_bin column row bx0 by0 used_area free
puts [format "  %-22s %10.3f  bin %d,%d at %.2f %.2f um, %.1f of %.1f um2" "worst bin density" $worst \
  $column $row [expr {double($bx0) / $dbu}] [expr {double($by0) / $dbu}] [um2 $used_area] [um2 $free]]

puts "  density histogram"
for {set bucket 0} {$bucket < 11} {incr bucket} {
  set count [lindex $histogram $bucket]
  if {$bucket < 10} {
    set label [format "%.1f - %.1f" [expr {$bucket / 10.0}] [expr {($bucket + 1) / 10.0}]]
  } else {
    set label ">= 1.0"
  }
  puts [string trimright [format "    %-10s %5d  %s" $label $count [string repeat # $count]]]
}

if {$worst > $density_limit} {
  fail [format "worst bin density %.3f above %.2f" $worst $density_limit]
}
puts [format "utilization: PASS: worst bin density %.3f, limit %.2f" $worst $density_limit]
exit 0
