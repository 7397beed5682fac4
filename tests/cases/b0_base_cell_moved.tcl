# A B0 database in which one base cell, the first hold register, stands one site to the east,
# as a placement change in a metal-only revision would leave it. Reads FAULT_IN, writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst "dsp_hold\\\[0\\\]_reg"]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site}] $y
puts "moved [$inst getName] by $site"
write_db $::env(FAULT_OUT)
