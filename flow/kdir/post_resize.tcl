# ============================================================================
# post_resize.tcl
# Long nets of the top split after placement repair; repeaters over the
# slices spread in front of the rows
# ============================================================================

# The platform's wire model let repair_design leave the ring reset as one net
# from a buffer in the north strip to all eight slices; routed, it took
# 2,698.7 ps to slice 7 (run 37). A 200 um limit splits every net that spans
# a slice row or the die.
repair_design -max_wire_length 200 -verbose

# ----------------------------------------------------------------------------
# Repeaters over the slices
# ----------------------------------------------------------------------------
# Repair places a net's repeaters along its route, and over a slice there is
# no row. Legalisation then moves each to the nearest free site: those in the
# outer half of a slice row filled the first rows beyond its pin band, up to
# 92% of a 10 um bin, and held nearly all of run 40's detailed-route
# markers. Each such cell is moved here to the pin edge's side, into one of
# the first 96 rows (26 um) beyond the band, the rows taken in turn along x, so that
# legalisation spreads them. Cells nearer the channel between the rows stay
# for legalisation into the channel's rows.
set block [ord::get_db_block]
set rows [$block getRows]
set row_box [[lindex $rows 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set spread_rows 96

# Each slice: its box, whether its pin edge faces north, and the first row
# beyond the band in front of that edge.
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "R0"}]
  set first [expr {$north ? 1e12 : -1e12}]
  foreach row $rows {
    set edge [$row getBBox]
    if {$north && [$edge yMin] >= [$box yMax]} {
      set first [expr {min($first, [$edge yMin])}]
    } elseif {!$north && [$edge yMax] <= [$box yMin]} {
      set first [expr {max($first, [$edge yMax])}]
    }
  }
  lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $north [expr {int($first)}] [$inst getName]]
}

# Cells over the pin-edge half of a slice
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach slice $slices {
    lassign $slice x0 y0 x1 y1 north first name
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set middle [expr {($y0 + $y1) / 2}]
    if {($north && $y > $middle) || (!$north && $y < $middle)} {
      dict lappend cells $name [list [$cell xMin] $inst]
    }
    break
  }
}

set moved {}
foreach slice $slices {
  lassign $slice x0 y0 x1 y1 north first name
  if {![dict exists $cells $name]} {
    lappend moved [list $name 0]
    continue
  }
  set index 0
  foreach entry [lsort -integer -index 0 [dict get $cells $name]] {
    lassign $entry x inst
    set row [expr {($index * 37) % $spread_rows}]
    if {$north} {
      set y [expr {$first + $row * $row_height}]
    } else {
      set y [expr {$first - ($row + 1) * $row_height}]
    }
    $inst setLocation $x $y
    incr index
  }
  lappend moved [list $name $index]
}
foreach entry $moved {
  puts "post_resize: [lindex $entry 1] cells over [lindex $entry 0] moved beyond its pin band"
}
global_connect
