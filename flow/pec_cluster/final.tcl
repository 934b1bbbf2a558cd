# ------------------------------------------------------------------
# final.tcl  cluster hand-off database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage route

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_antennas -verbose

if { [run_cluster_checks final] > 0 } {
  error "final: $::flow_faults faults, see FLOW FAULT lines"
}

save_stage final

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

set spef [file join [stage_dir final] $design.spef]
restore_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
write_cluster_reports final
