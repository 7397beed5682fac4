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
