# ------------------------------------------------------------------
# place.tcl  engine repair, detailed placement and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage global
keep_swap_reserve
pad_pick_logic

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

# Every port meets one buffer, which the top sees in place of the logic
# behind it.
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
improve_placement
check_placement -verbose

save_stage place

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

# Scan flops, clock gates, 5% derates and the setup uncertainty are all
# in; clocks are still ideal.
estimate_parasitics -placement
write_stage_reports place

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if { [run_flow_checks place $supply_nets 1] > 0 } {
  file delete [file join [stage_dir place] $design.odb]
  error "place: $::flow_faults faults, see FLOW FAULT lines"
}
