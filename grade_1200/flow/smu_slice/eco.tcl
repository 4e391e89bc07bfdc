source flow/smu_slice/release_eco.tcl

# hold at FF, mended until it holds the margin
# The grade's slice read -13.7 ps at FF once every net was routed again,
# and the one round of repair ended at 0.0 ps once its nets were routed
# again (run grade-route-2), where release 1.2.1's sign-off read +6.1 ps.
# Rounds go on, to a margin of 9 ps, since sign-off's reference register
# reads up to 3 ps worse, while hold is under it, three at most. A path
# whose setup has no room for a delay cell stays as it is, and sign-off
# judges it.
set eco_hold_margin_ps 9
set hold_rounds 0
while {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] < $eco_hold_margin_ps
    && $hold_rounds < 3} {
  mend_routed $round 1
  incr round
  incr hold_rounds
  puts [format "eco: hold at FF %.1f ps after hold round %d" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] $hold_rounds]
}
report_summary eco
