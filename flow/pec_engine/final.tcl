# ------------------------------------------------------------------
# final.tcl  engine hand-off database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
# the routed stage that the hand-off files are written from
load_stage $::env(FLOW_FINAL_SOURCE)
keep_swap_reserve

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_antennas -verbose

if { [run_flow_checks final $supply_nets 1] > 0 } {
  error "final: $::flow_faults faults, see FLOW FAULT lines"
}

save_stage final

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

read_extracted_parasitics final $extraction_rules
write_stage_reports final
