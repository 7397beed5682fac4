# Memories leave the clock net while the tree is built, or the tree builder gives them a macro
# tree of their own that clocks them well before their registers. The clock stage's post hook
# hangs them on the register tree. A memory clock pin behind a clock gate of its own leaves with
# that gate, whose clock pin is then the one detached.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

# the clock gate that drives a net alone from a clock port, or nothing
proc memory_clock_gate {net clock_nets} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] &&
        [[$gate findITerm CLK] getNet] in $clock_nets} {
      return $gate
    }
  }
  return ""
}

set ::detached_clock_pins {}
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_DETACH_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net in $clock_nets} {
      lappend ::detached_clock_pins [list [$inst getName] $pin [$inst getName] $pin]
      $iterm disconnect
    } elseif {[set gate [memory_clock_gate $net $clock_nets]] ne ""} {
      lappend ::detached_clock_pins [list [$inst getName] $pin [$gate getName] CLK]
      [$gate findITerm CLK] disconnect
      incr gated
    }
  }
}
utl::info FLW 940 "[llength $::detached_clock_pins] memory clock pins left off the clock tree, $gated of them behind clock gates"
