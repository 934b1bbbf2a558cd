# ------------------------------------------------------------------
# groute.tcl  engine global route, repair and antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts
keep_swap_reserve
pad_pick_logic

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers
foreach { layers share } $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

set reports [stage_dir groute]
file mkdir $reports
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental

# diodes on global routes, ahead of the detailed router's own cure
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect

check_placement -verbose
save_stage groute

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage_reports groute

if { [run_flow_checks groute $supply_nets 1] > 0 } {
  file delete [file join [stage_dir groute] $design.odb]
  error "groute: $::flow_faults faults, see FLOW FAULT lines"
}
