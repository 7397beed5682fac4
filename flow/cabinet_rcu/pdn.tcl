global top
source $::env(TOP_FLOW_DIR)/geometry.tcl
top_geometry
lassign $top(core) core_llx core_lly core_urx core_ury

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [slice_straps VDD] power_y slice_pitch slice_strap
lassign [slice_straps VSS] ground_y
set power_y0 [lindex $power_y 0]
set ground_y0 [lindex $ground_y 0]

# Stripes are placed by the offset of their centre line from the core's lower edge.
proc stripe_offset {center width pitch} {
  global top
  set offset [expr {$center - [lindex $top(core) 1] - $width / 2.0}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# band rails and straps
# The M5 pairs stand twice as close as in the slice. With pairs 5.4 um apart, clusters of strong
# buffers at the foot of the band dropped about 10 mV along the thin M1 rails alone.
# An M2 rail runs over each M1 rail, as in the slice, so that every rail via has an M2 end-cap,
# which the deck's V1 corner rule needs. Joined from M1 straight to M5, the rail vias met signal
# vias corner to corner: 216 markers of V1.S.3 on run top-43.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH_UM) -offset 0.3

# the band's M6 straps continue the slice's pairs north
set first [expr {min($power_y0, $ground_y0)}]
set pair_gap [expr {abs($power_y0 - $ground_y0) - $slice_strap}]
set first_net [expr {$power_y0 < $ground_y0 ? "POWER" : "GROUND"}]
add_pdn_stripe -grid top -layer M6 -width $slice_strap -spacing $pair_gap -pitch $slice_pitch \
  -offset [stripe_offset $first $slice_strap $slice_pitch] -starts_with $first_net

# M7 straps cross the slices' M6 pins and the band's M6, and carry both up to M8. They take
# about one M7 track in nine.
set m7_width $::env(M7_STRAP_UM)
set m7_pitch $::env(M7_PITCH_UM)
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $::env(M7_OFFSET_UM) -starts_with POWER

# M8 over the whole die
set m8_width $::env(M8_STRAP_UM)
set m8_pitch $::env(M8_PITCH_UM)
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $::env(M8_OFFSET_UM) -starts_with POWER

# M9 meets the bumps. A VDD and a VSS strap run side by side under every bump column, so each
# bump lands on a strap of its own net, and a second pair stands midway between the columns.
set m9_width $::env(M9_STRAP_UM)
set m9_gap $::env(M9_GAP_UM)
set m9_pitch [expr {$::env(BUMP_PITCH_UM) / 2.0}]
set m9_first [expr {[lindex $top(bump_x) 0] - ($m9_gap + $m9_width) / 2.0 - [lindex $top(core) 0]}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_gap -pitch $m9_pitch \
  -offset [expr {$m9_first - floor($m9_first / $m9_pitch) * $m9_pitch}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V7 cuts need 0.078 um and V8 cuts 0.114 um of pitch, beyond pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the die's M7 straps cross their M6 supply pins. The halo ends the band's M5 straps
# short of the slice's signal pins along its north edge. It must stay narrower than the rows'
# halo, or the straps stop above the first row's lower rail and that rail is fed only from the
# bays, 140 um away.
set halo $::env(SLICE_GRID_HALO_UM)
define_pdn_grid -name slices -macro -cells rcu_slice -voltage_domains CORE \
  -halo "$halo $halo $halo $halo"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Spill memories: their M4 supply pins run east to west across the macro, and the band's M5
# stops at the halo, so the memory's own M5 pairs join them to the M6 straps above. The pairs
# start 1 um inside the macro to stay clear of the signal pins on its edge.
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
# The pairs stand at half the band's pitch: on run top-43 the worst static drop of the die was at
# a spill memory, 14.1 mV against about 12 mV at the cells around it.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MEMORY_M5_PITCH_UM) \
  -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
