# ------------------------------------------------------------------
# global.tcl  engine global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

pad_pick_logic

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

foreach { layers share } $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set chains [stitch_scan_chains $scan_chain_count $scan_in_port $scan_out_port \
                               $lockup_master $tie_high_master $scan_band_rows]
file mkdir [stage_dir global]
set chain_report [open [file join [stage_dir global] scan_chains.rpt] w]
puts $chain_report [format "%-6s %6s %12s  %-40s %s" chain flops "length um" first last]
foreach chain $chains {
  lassign $chain index flops length first last
  puts $chain_report [format "%-6d %6d %12.0f  %-40s %s" $index $flops $length $first $last]
  puts [format "scan: chain %d, %d flops, %.0f um" $index $flops $length]
}
close $chain_report

# buffers of the timing-driven repair, the lockup latches and their ties
# join the supplies
global_connect

save_stage global

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if { [run_flow_checks global $supply_nets 0] > 0 } {
  file delete [file join [stage_dir global] $design.odb]
  error "global: $::flow_faults faults, see FLOW FAULT lines"
}
