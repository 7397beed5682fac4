source $::env(TOP_FLOW_DIR)/geometry.tcl
global top
top_geometry
lassign $top(die) die_llx die_lly die_urx die_ury

# Vertical pins on the north edge use M5, horizontal pins on the west edge M4. Pins
# sit on tracks, NORTH_PIN_TRACKS or WEST_PIN_TRACKS tracks apart.
set north_pitch [expr {0.048 * $::env(NORTH_PIN_TRACKS)}]
set west_pitch [expr {0.048 * $::env(WEST_PIN_TRACKS)}]
set group_gap 1.0

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc return_port {p} {
  return [list ret${p}_valid {*}[bus ret${p}_warp 6] ret${p}_slot {*}[bus ret${p}_lane 5] \
    {*}[bus ret${p}_count 6] {*}[bus ret${p}_reg 8] {*}[bus ret${p}_record 64] ret${p}_ready]
}

# Slot k carries lane 2k or 2k+1: its two mask bits, then its 64 data bits.
proc slots_of_slice {s} {
  set names {}
  for {set k [expr {4 * $s}]} {$k < 4 * $s + 4} {incr k} {
    lappend names "wb_mask\[[expr {2 * $k}]\]" "wb_mask\[[expr {2 * $k + 1}]\]"
    for {set bit [expr {64 * $k}]} {$bit < 64 * $k + 64} {incr bit} {
      lappend names "wb_data\[$bit\]"
    }
  }
  return $names
}

# north edge, west to east, each group with the x that its centre wants
set writeback_control [list wb_valid wb_ready {*}[bus wb_warp 6] {*}[bus wb_reg 8]]
set credits [list cr_valid {*}[bus cr_warp 6] cr_slot]
set groups {}
for {set s 0} {$s < 4} {incr s} {
  set slice_center [expr {[lindex $top(slice_x) $s] + $top(slice_w) / 2.0}]
  lappend groups [list [slots_of_slice $s] $slice_center]
  if {$s < 3} {
    set channel_center [expr {([lindex $top(slice_x) $s] + $top(slice_w) + [lindex $top(slice_x) [expr {$s + 1}]]) / 2.0}]
    set names [return_port $s]
    if {$s == 1} {
      lappend names {*}$writeback_control
    }
    lappend groups [list $names $channel_center]
  } else {
    set names [list {*}[return_port 3] {*}$credits]
    lappend groups [list $names $die_urx]
  }
}

# Pack the groups: each starts where it wants or after its west neighbour, then each
# ends where it must or before its east neighbour and the die's east end.
set starts {}
set west_limit [expr {$die_llx + $group_gap}]
foreach group $groups {
  lassign $group names center
  set length [expr {([llength $names] - 1) * $north_pitch}]
  set start [expr {max($center - $length / 2.0, $west_limit)}]
  lappend starts $start
  set west_limit [expr {$start + $length + $group_gap}]
}
set east_limit [expr {$die_urx - $group_gap}]
for {set g [expr {[llength $groups] - 1}]} {$g >= 0} {incr g -1} {
  set names [lindex $groups $g 0]
  set length [expr {([llength $names] - 1) * $north_pitch}]
  set start [expr {min([lindex $starts $g], $east_limit - $length)}]
  lset starts $g $start
  set east_limit [expr {$start - $group_gap}]
}
if {[lindex $starts 0] < $die_llx} {
  error "north pins need [expr {$die_llx - [lindex $starts 0]}] um more than the die has"
}

set block [ord::get_db_block]
proc place_on_edge {name layer x y size} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "port $name not found"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set north_y [expr {$die_ury - 0.2}]
foreach group $groups start $starts {
  # first track at or east of the start, on the M5 grid (offset 0.012, pitch 0.048)
  set x [expr {0.012 + ceil(($start - 0.012) / 0.048 - 1e-6) * 0.048}]
  foreach name [lindex $group 0] {
    place_on_edge $name M5 $x $north_y {0.024 0.4}
    set x [expr {$x + $north_pitch}]
  }
}

# West edge, north to south, within the band: slice 0 fills the core's west edge below it.
set west_names [list apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] \
  {*}[bus apb_prdata 32] apb_pready apb_pslverr pclk presetn clk rst_n scan_en scan_mode \
  {*}[bus scan_in 27] {*}[bus scan_out 27]]
set west_length [expr {([llength $west_names] - 1) * $west_pitch}]
set band_middle [expr {($top(band_bottom) + $top(band_top)) / 2.0}]
set y [expr {$band_middle + $west_length / 2.0}]
if {$y > $top(band_top) - $group_gap || $y - $west_length < $top(band_bottom) + $group_gap} {
  error "west pins need $west_length um, the band has [expr {$top(band_top) - $top(band_bottom)}]"
}
# first M4 track (offset 0.012, pitch 0.048) at or below y
set y [expr {0.012 + floor(($y - 0.012) / 0.048 + 1e-6) * 0.048}]
set west_x [expr {$die_llx + 0.2}]
foreach name $west_names {
  place_on_edge $name M4 $west_x $y {0.4 0.024}
  set y [expr {$y - $west_pitch}]
}

# every port must have been placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
