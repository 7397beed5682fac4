# usage: ODB=DESIGN.odb openroad -no_init -exit scripts/top_pin_order.tcl
# Holds the top's pins to the floorplan: wide interfaces on the north edge in lane order, each
# writeback slot over its slice, return ports between their slices, APB, clocks, resets and
# scan on the west edge. scripts/check_pin_order.tcl keeps the recorded order.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcu_slice"} {
    set box [$inst getBBox]
    lappend slices [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
}
set slices [lsort -real -index 0 $slices]
if {[llength $slices] != 4} {
  fail "found [llength $slices] slices"
}

# every port: edge and centre
set north {}
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    dict set north $name [list $x]
  } elseif {[$box xMin] == [$die xMin]} {
    dict set west $name [list $y]
  } else {
    fail "$name is on neither the north nor the west edge"
  }
}

# edges
foreach name [dict keys $west] {
  if {[regexp {^(ret|wb_|cr_)} $name]} {
    fail "$name belongs on the north edge"
  }
}
foreach name [dict keys $north] {
  if {[regexp {^(apb_|clk$|rst_n$|pclk$|presetn$|scan_)} $name]} {
    fail "$name belongs on the west edge"
  }
}

proc north_x {name} {
  global north
  if {![dict exists $north $name]} {
    fail "$name is missing from the north edge"
    return 0
  }
  return [lindex [dict get $north $name] 0]
}

# writeback slot k over slice k/4, slots and their bits west to east
set previous -1
for {set k 0} {$k < 16} {incr k} {
  lassign [lindex $slices [expr {$k / 4}]] low high
  set names [list "wb_mask\[[expr {2 * $k}]\]" "wb_mask\[[expr {2 * $k + 1}]\]"]
  for {set bit [expr {64 * $k}]} {$bit < 64 * $k + 64} {incr bit} {
    lappend names "wb_data\[$bit\]"
  }
  foreach name $names {
    set x [north_x $name]
    if {$x < $low || $x > $high} {
      fail [format "%s at %.3f is not over slice %d (%.3f to %.3f)" $name $x [expr {$k / 4}] $low $high]
    }
    if {$x <= $previous} {
      fail [format "%s at %.3f is out of lane order" $name $x]
    }
    set previous $x
  }
}

# return port p between slices p and p+1, port 3 east of slice 3's writeback slots
proc port_span {names} {
  set xs [lmap name $names {north_x $name}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
for {set p 0} {$p < 4} {incr p} {
  set names [list ret${p}_valid ret${p}_slot ret${p}_ready]
  foreach {field width} {warp 6 lane 5 count 6 reg 8 record 64} {
    for {set i 0} {$i < $width} {incr i} {
      lappend names "ret${p}_${field}\[$i\]"
    }
  }
  lassign [port_span $names] low high
  set west_limit [north_x "wb_data\[[expr {256 * $p + 255}]\]"]
  if {$p < 3} {
    set east_limit [north_x "wb_mask\[[expr {8 * ($p + 1)}]\]"]
  } else {
    set east_limit [expr {[$die xMax] / $dbu}]
  }
  if {$low < $west_limit || $high > $east_limit} {
    fail [format "return port %d spans %.3f to %.3f, outside %.3f to %.3f" $p $low $high $west_limit $east_limit]
  }
}

# writeback control beside port 1, credits at the east end
set control {wb_valid wb_ready}
foreach {field width} {wb_warp 6 wb_reg 8} {
  for {set i 0} {$i < $width} {incr i} {
    lappend control "$field\[$i\]"
  }
}
lassign [port_span $control] low high
if {$low < [north_x {wb_data[511]}] || $high > [north_x {wb_mask[16]}]} {
  fail [format "writeback control spans %.3f to %.3f, away from return port 1" $low $high]
}
lassign [port_span {cr_valid cr_slot cr_warp[0] cr_warp[5]}] low high
if {$low < [north_x {wb_data[1023]}]} {
  fail [format "credits start at %.3f, west of the last writeback slot" $low]
}

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "pin order: [dict size $north] north, [dict size $west] west"
