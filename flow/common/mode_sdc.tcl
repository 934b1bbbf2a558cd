# ------------------------------------------------------------------
# mode_sdc.tcl  a level's constraints of one mode as plain SDC
# ------------------------------------------------------------------

# The project's constraints take their mode from SIGNOFF_MODE and place
# the port budgets against the mean clock arrival of the layout, which a
# helper of the sign-off command measures. For the hand-off, one session
# a mode reads them on the routed database, with the slow corner and the
# propagated clocks of the layout, and writes what they resolve to as
# plain SDC, which needs neither the helper nor the layout.

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]

read_kit_lefs
foreach lib [kit_files MODE_LIBS] {
  read_liberty $lib
}
read_db [kit_files MODE_DB]
set ::env(SIGNOFF_MODE) [kit_files MODE_NAME]
set ::clock_tree_built 1
foreach sdc [kit_files FLOW_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source [kit_files FLOW_RC]
read_spef [kit_files MODE_SPEF]
write_sdc -digits 4 [kit_files MODE_OUT]
puts "mode-sdc: [kit_files MODE_NAME] written to [kit_files MODE_OUT]"
