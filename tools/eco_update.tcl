# ------------------------------------------------------------------
# eco_update.tcl  laypnr's netlist update for the ECO stages
# ------------------------------------------------------------------

# laypnr's update_netlist changes the loaded database until its
# registers, macros and ports get the signals of the given netlist,
# keeps every cell that still serves, and places new cells near their
# connections without legalizing them. It returns the number of nets
# whose pins changed. Nets under dont_touch stop it (ECO-0017), so the
# netlist must carry the database's scan chains.
proc eco_netlist_update { netlist } {
  return [update_netlist $netlist]
}
