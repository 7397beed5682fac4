source $::env(PROJECT_FLOW)/common/cts_detach.tcl

# Clock gates with many registers are split by location before the tree is built. A single gate
# over the writeback output registers took its clock near the root, 400 ps ahead of the
# registers that compute its enable, and its enable failed setup by 358 ps after the tree (run
# top-14). Each copy shares the enable and drives one cluster, so its clock pin sits at a leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_GATE_SINKS)

proc ::split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex $a 1 $axis] - [lindex $b 1 $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::split_sinks [lrange $sorted $half end] $limit]]
}

# Clock gates go to the fastest Vt before they are copied. On run top-43 the worst setup path
# at SS (-41.7 ps) ended at the enable of an ICGx1 in RVT. At SS and the smallest clock slew,
# the library gives that cell 57 to 109 ps of setup over the table's data slews, and the SLVT
# cell 34 to 88 ps. With that swap the tree stage ended at -2.6 ps on run top-44's placement
# (trial top-44-cts-b), against -56.9 ps on top-43's.
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach gate [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$gate getMaster] getName]] &&
      [[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_SL"} {
    $gate swapMaster $fast_gate
    incr swapped
  }
}
utl::info FLW 953 "$swapped clock gates to ICGx1_ASAP7_75t_SL"

set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $sinks] <= $limit} {
    continue
  }
  incr gates
  set groups [::split_sinks $sinks $limit]
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_split_$copies
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm point
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 947 "$gates clock gates over $limit registers split into $copies more copies"
