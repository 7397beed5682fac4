# Chains are stitched before the tree, so they are reordered by clock net once it stands and
# before hold repair, which otherwise buffered about 5,600 scan inputs (run top-scan-01).
source $::env(PROJECT_FLOW)/common/scan_reorder.tcl
source $::env(PROJECT_FLOW)/common/cts_post.tcl
