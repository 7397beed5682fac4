# Anchors for global placement: the registers whose names match ANCHOR_PATTERN are laid out at
# ANCHOR_USE of the rows in a box centred at ANCHOR_CENTRE_UM (x y) and held there while the
# global placer spreads the rest around them. fences_release.tcl hands them back to the
# detailed placer. Without anchors the placer put the line table's owner registers, which every
# return port's lookup compares against, at x = 188 um, over the second spill memory's column,
# and 2,032 nets crossed that column (trial top-31 on early views).
if {![info exists ::env(ANCHOR_PATTERN)] || $::env(ANCHOR_PATTERN) eq ""} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchored {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[regexp $::env(ANCHOR_PATTERN) [string map {\\ ""} [$inst getName]]]} {
    lappend anchored $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![llength $anchored]} {
  utl::error FLW 990 "no register matches the anchor pattern $::env(ANCHOR_PATTERN)"
}
set row_h [[lindex [$block getRows] 0] getSite]
set row_h [$row_h getHeight]
set site_w 54
lassign $::env(ANCHOR_CENTRE_UM) cx cy
set layout box
if {[info exists ::env(ANCHOR_LAYOUT)] && $::env(ANCHOR_LAYOUT) ne ""} {
  set layout $::env(ANCHOR_LAYOUT)
}
if {$layout eq "lines"} {
  # One column for each line of the table, lines in order from west to east, the line's
  # registers stacked over ANCHOR_ROWS rows. ANCHOR_LINE_WIDTHS names each register vector and
  # its bits per line, so that bit i of that vector belongs to line i / width.
  array set bits_per_line $::env(ANCHOR_LINE_WIDTHS)
  array set by_line {}
  set widest 0
  foreach inst $anchored {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^([A-Za-z_0-9.]+)\[([0-9]+)\]} $name -> vector bit]
        || ![info exists bits_per_line($vector)]} {
      utl::error FLW 993 "anchored register $name has no line width in ANCHOR_LINE_WIDTHS"
    }
    set line [expr {$bit / $bits_per_line($vector)}]
    lappend by_line($line) $inst
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set lines [lsort -integer [array names by_line]]
  set rows $::env(ANCHOR_ROWS)
  set column [expr {round($widest / $::env(ANCHOR_USE))}]
  set column [expr {$column + ($site_w - $column % $site_w) % $site_w}]
  set width [expr {[llength $lines] * $column}]
  set llx [expr {round($cx * $dbu - $width / 2.0)}]
  set llx [expr {$llx - $llx % $site_w}]
  set lly [expr {round($cy * $dbu - $rows * $row_h / 2.0)}]
  set lly [expr {$lly - $lly % $row_h}]
  set x $llx
  foreach line $lines {
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $by_line($line)]
    if {[llength $insts] > $rows} {
      utl::error FLW 994 "line $line has [llength $insts] anchored registers for $rows rows"
    }
    set y $lly
    foreach inst $insts {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set y [expr {$y + $row_h}]
    }
    set x [expr {$x + $column}]
  }
  utl::info FLW 991 [format "%d registers of %d lines anchored in %.1f x %.1f um at (%.1f, %.1f) um" \
    [llength $anchored] [llength $lines] [expr {$width / double($dbu)}] \
    [expr {$rows * $row_h / double($dbu)}] $cx $cy]
  return
}
set side [expr {sqrt($area / $::env(ANCHOR_USE))}]
set llx [expr {round($cx * $dbu - $side / 2)}]
set lly [expr {round($cy * $dbu - $side / 2)}]
set lly [expr {$lly - $lly % $row_h}]
set urx [expr {$llx + round($side)}]
set x $llx
set y $lly
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchored] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $urx} {
    set x $llx
    set y [expr {$y + $row_h}]
  }
  $inst setLocation [expr {$x - $x % $site_w}] $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + round($width / $::env(ANCHOR_USE))}]
}
utl::info FLW 991 [format "%d registers anchored in %.1f x %.1f um at (%.1f, %.1f) um" \
  [llength $anchored] [expr {$side / $dbu}] [expr {($y + $row_h - $lly) / double($dbu)}] $cx $cy]
