# Placement density in a grid: the share of each bin's row area that standard cells take, in
# percent, north at the top. Macros, blocks and fillers are left out, taps and spares counted.
# usage: ODB=DB [XSTEP=25] [YSTEP=10] [PATTERN=regexp] openroad -no_init -exit scripts/density_map.tcl
# With PATTERN, a second grid counts the cells whose names match it.
if {![info exists ::env(ODB)]} {
  puts stderr "density_map.tcl: set ODB to a database"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xstep [expr {[info exists ::env(XSTEP)] ? $::env(XSTEP) : 25.0}]
set ystep [expr {[info exists ::env(YSTEP)] ? $::env(YSTEP) : 10.0}]
set pattern [expr {[info exists ::env(PATTERN)] ? $::env(PATTERN) : ""}]

set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $xstep))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $ystep))}]

# row area in each bin
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set r [expr {int($y / $ystep)}]
  for {set c 0} {$c < $columns} {incr c} {
    set lo [expr {max([$box xMin] / $dbu, $c * $xstep)}]
    set hi [expr {min([$box xMax] / $dbu, ($c + 1) * $xstep)}]
    if {$hi > $lo} {
      set key $c,$r
      if {![info exists free($key)]} { set free($key) 0.0 }
      set free($key) [expr {$free($key) + ($hi - $lo) * ([$box yMax] - [$box yMin]) / $dbu}]
    }
  }
}

array set used {}
array set matched {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [expr {int($x / $xstep)}],[expr {int($y / $ystep)}]
  set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  if {![info exists used($key)]} { set used($key) 0.0 }
  set used($key) [expr {$used($key) + $area}]
  if {$pattern ne "" && [regexp $pattern [$inst getName]]} {
    if {![info exists matched($key)]} { set matched($key) 0 }
    incr matched($key)
  }
  incr cells
}
if {$cells == 0} {
  puts stderr "density_map.tcl: no placed cell in $::env(ODB)"
  exit 1
}

puts "cell area over row area, percent, in bins of $xstep x $ystep um ($cells cells; '-': no rows)"
set header "  y from "
for {set c 0} {$c < $columns} {incr c} { append header [format "%6g" [expr {$c * $xstep}]] }
puts $header
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line [format "  %6g " [expr {$r * $ystep}]]
  for {set c 0} {$c < $columns} {incr c} {
    set key $c,$r
    if {![info exists free($key)] || $free($key) < 1.0} {
      append line [format "%6s" -]
    } else {
      set u 0.0
      if {[info exists used($key)]} { set u $used($key) }
      append line [format "%6.0f" [expr {100.0 * $u / $free($key)}]]
    }
  }
  puts $line
}
if {$pattern ne ""} {
  puts "\ncells matching $pattern"
  puts $header
  for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
    set line [format "  %6g " [expr {$r * $ystep}]]
    for {set c 0} {$c < $columns} {incr c} {
      set n 0
      if {[info exists matched($c,$r)]} { set n $matched($c,$r) }
      append line [format "%6d" $n]
    }
    puts $line
  }
}
