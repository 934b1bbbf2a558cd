# ------------------------------------------------------------------
# eco_repair.tcl  laypnr's repair settings for the ECO stages
# ------------------------------------------------------------------

# By default laypnr's repair prices 1 % of the period at 1.2 % of area
# and gives up on a path it takes to be out of reach (RSZ-9933,
# RSZ-9960). The ECO stages repair only new logic and the old gates of
# failing paths, so area is priced low and repair goes on with the ends
# within reach.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 20 -close_reachable 1
}
