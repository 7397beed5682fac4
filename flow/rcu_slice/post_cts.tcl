# Chains are stitched before the tree, so they are reordered by clock net once it stands and
# before hold repair, as at the top (flow/cabinet_rcu/post_cts.tcl). In run slice-14, built
# without it, 894 of the hold buffers' 1,281 chains ended on a scan input fed by the flop before
# it, and 826 hold buffers stood in the crowded strip along the pin edge.
source $::env(PROJECT_FLOW)/common/scan_reorder.tcl
source $::env(PROJECT_FLOW)/common/cts_post.tcl
