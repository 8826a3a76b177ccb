# ============================================================================
# start_utilisation.tcl  Outline grown by 10 um of rows at the top
# ============================================================================
# check: check-floorplan
# expect: start utilisation is

source [file join [file dirname [info script]] case_io.tcl]
set block [case_open]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set height [$site getHeight]
set count [expr {[um 10.0] / $height}]
for {set row 0} {$row < $count} {incr row} {
  set y [expr {[$core yMax] + $row * $height}]
  set orient [expr {$row % 2 ? "R0" : "MX"}]
  odb::dbRow_create $block extra_$row $site [$core xMin] $y $orient HORIZONTAL \
    [expr {([$core xMax] - [$core xMin]) / [$site getWidth]}] [$site getWidth]
}
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $count * $height}]]
case_close
