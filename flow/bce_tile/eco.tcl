# Tile ECO edits on the routed layout

# Repair the antennas that the rerouted nets break again, and route the diodes in. In
# release-run-3 the stage's reroute of two nets left g_template[1].u_correlator.metric[20]
# over the ratio on Metal3 (202.39, against 200), which sign-off's antenna check failed.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $build_dir/reports/eco_antenna_drc_$round.rpt -droute_end_iter 5 -verbose 1
}
