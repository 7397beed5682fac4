# Hold repair can leave a few endpoints short (RSZ-0064): in a build of this top it stopped at
# -78.1 ps on a scan input, u_sched.part_reg[62]_reg/SI, whose launching register sits on the
# register tree 114 ps ahead of the gated branch that clocks it, with 795 ps of setup to spare.
# Each endpoint still short of hold takes a chain of buffers in front of its own pin, one for
# every step (ps) it lacks up to the margin, as many as its setup slack above setup_keep pays
# for at cost (ps) a buffer. Timing a change at a time took over 15 minutes on this top.
proc ::mop_up_hold {margin setup_keep step cost limit} {
  set master [lindex [get_lib_cells */$::env(HOLD_BUF_CELL)] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1] {
    if {![[$path_end pin] is_top_level_port]} {
      lappend names [get_full_name [$path_end pin]]
    }
  }
  set short {}
  foreach name $names {
    set pin [get_pins $name]
    lappend short $name [get_property $pin slack_min] [get_property $pin slack_max]
  }

  set inserted 0
  foreach {name hold setup} $short {
    set count [expr {min($limit, int(ceil(($margin - $hold) / $step)),
                         int(floor(($setup - $setup_keep) / $cost)))}]
    for {set k 0} {$k < $count} {incr k} {
      set pin [get_pins $name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name hold_mopup_$inserted -net_name hold_mopup_$inserted
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 983 "$inserted hold buffers in front of [expr {[llength $short] / 3}] endpoints that repair left short"
  foreach {name hold setup} $short {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < 0} {
      utl::warn FLW 984 [format "hold still short at %s: %.1f ps" $name $slack]
    }
  }
}
