# Memories leave the clock net while the tree is built, or the tree builder gives them a macro
# tree of their own that clocks them well before their registers. The clock stage's post hook
# hangs them on the register tree.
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

set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_DETACH_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $::detached_clock_pins] memory clock pins left off the clock tree"
