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
set side [expr {sqrt($area / $::env(ANCHOR_USE))}]
lassign $::env(ANCHOR_CENTRE_UM) cx cy
set llx [expr {round($cx * $dbu - $side / 2)}]
set lly [expr {round($cy * $dbu - $side / 2)}]
set lly [expr {$lly - $lly % $row_h}]
set urx [expr {$llx + round($side)}]
set x $llx
set y $lly
set site_w 54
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
