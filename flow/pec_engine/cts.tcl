# ------------------------------------------------------------------
# cts.tcl  engine clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
keep_swap_reserve
pad_pick_logic
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree starts at the root gate beside the clock port. Liberty's
# fanout limit of 8 holds for clock nets too, so no cluster of sinks is
# larger. The layout tool's own options, which bound the skew, come from
# the tool layer.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
                     -sink_clustering_max_diameter $cts_cluster_diameter \
                     {*}[tool_options PNR_CTS_OPTIONS]

# The tree builder leaves small gated branches without a buffer, and
# sign-off takes such a clock as no tree.
mend_small_clock_nets

# Port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_constraints
keep_swap_reserve
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
global_connect

detailed_placement
check_placement -verbose

save_stage cts

# ------------------------------------------------------------------
# Clocked timing
# ------------------------------------------------------------------

estimate_parasitics -placement
write_stage_reports cts

if { [run_flow_checks cts $supply_nets 1] > 0 } {
  file delete [file join [stage_dir cts] $design.odb]
  error "cts: $::flow_faults faults, see FLOW FAULT lines"
}
