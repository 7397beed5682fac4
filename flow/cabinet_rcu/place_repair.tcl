# Setup repair on the placement's wire estimate, after the resizer's slew and load repair and
# ahead of detailed placement: larger drives, pin swaps and faster threshold voltages only, no
# new buffers. The placed top's worst paths are drivers that the placement left with long wires
# (an x1 register driving 17.6 fF took 147.5 ps), and they change from run to run: the worst
# placed path was in the allocation stage in run top-18 and in the scheduler's candidate search
# in the next placement of nearly the same netlist.
#
# scan_mode is held at 0 while it runs, as in functional mode. scan_en, which the flow leaves
# free, takes the bound that the backend constraints give it from the clock tree on (backend.sdc),
# so that its tree is repaired for the shift budget rather than at functional speed.
set_case_analysis 0 [get_ports scan_mode]
set_max_delay 8000 -from [get_ports scan_en]
estimate_parasitics -placement
utl::info FLW 977 [format "placed setup before repair: wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
repair_timing -setup -sequence "sizeup,swap,vt_swap" -skip_last_gasp
utl::info FLW 978 [format "placed setup after repair, before legalization: wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
unset_case_analysis [get_ports scan_mode]
unset_path_exceptions -from [get_ports scan_en]
