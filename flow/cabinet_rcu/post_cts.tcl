# Leaf nets whose registers lie far apart are split by location first, before the chains are
# reordered and before the balance and repair below. On run top-43 the tree builder hung
# registers up to 94 um apart on one leaf buffer behind a clock gate, and ten of them read clock
# edges of 83 to 89 ps at TT at sign-off, over the 60 ps limit. A leaf whose registers span more
# than CLOCK_LEAF_SPAN_UM (width plus height) is halved along its longer side until each part
# spans less, and each part but the first takes a buffer of the leaf's own kind, fed from the
# leaf buffer's input and placed at the part's centre, so that every part stays at the same
# depth of the tree. Splitting the clock gates by span before the tree instead put port
# registers 50 ps after their mean (run top-44).
proc ::leaf_parts {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex $a 1 $axis] - [lindex $b 1 $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [::leaf_parts [lrange $sorted $half end] $span]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(CLOCK_LEAF_SPAN_UM) * $dbu}]
set split_leaves 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  set parts [::leaf_parts $sinks $span]
  if {[llength $parts] < 2} {
    continue
  }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  foreach part [lrange $parts 1 end] {
    set name [$buffer getName]_part_$leaf_buffers
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    [$copy findITerm A] connect $feed
    set part_net [odb::dbNet_create $block $name]
    $part_net setSigType CLOCK
    [$copy findITerm Y] connect $part_net
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      lassign $sink iterm point
      $iterm disconnect
      $iterm connect $part_net
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr leaf_buffers
  }
  incr split_leaves
}
global_connect
utl::info FLW 957 "$split_leaves leaf nets over $::env(CLOCK_LEAF_SPAN_UM) um split,\
 $leaf_buffers buffers added"

# Chains are stitched before the tree, so they are reordered by clock net once it stands and
# before hold repair, which otherwise buffered about 5,600 scan inputs (run top-scan-01).
source $::env(PROJECT_FLOW)/common/scan_reorder.tcl
source $::env(PROJECT_FLOW)/common/cts_post.tcl

# The tree builder gives each tree's first levels double spacing, the trees behind the clock
# gates as well: about 560 such nets, most of them a few microns long beside their gate. In run
# top-18's detailed route, 23% of the violations left in the strip above the slices lay on the
# gates' trees. The spacing stays on the trunks, the nets fed from a clock port with no gate on
# the way.
proc ::gated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}
set kept 0
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[::gated_clock_net $net]} {
    $net setNonDefaultRule NULL
    incr cleared
  } else {
    incr kept
  }
}
utl::info FLW 982 "double spacing kept on $kept trunk nets, taken off $cleared nets behind clock gates"

# endpoints that hold repair left short
source $::env(TOP_FLOW_DIR)/hold_mopup.tcl
estimate_parasitics -placement
if {[sta::worst_slack_cmd min] < 0} {
  ::mop_up_hold $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MOPUP_SETUP_PS) 10 30 12
  detailed_placement
  check_placement -verbose
}
