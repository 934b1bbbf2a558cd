# ------------------------------------------------------------------
# place.tcl  cluster placement, repair and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set chains [stitch_cluster_chains $scan_chain_count $scan_last_engine $scan_in_port $scan_out_port $scan_column]
file mkdir [stage_dir place]
set chain_report [open [file join [stage_dir place] scan_chains.rpt] w]
puts $chain_report [format "%-6s %-8s %6s %12s  %-40s %s" chain segment flops "length um" first last]
foreach chain $chains {
  lassign $chain index segment flops length first last
  puts $chain_report [format "%-6d %-8d %6d %12.0f  %-40s %s" $index $segment $flops $length $first $last]
  puts [format "scan: chain %d, segment %d, %d flops, %.0f um from the engine pin to the port" \
               $index $segment $flops $length]
}
close $chain_report

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# A buffer at each port; repair then builds the trees of scan_en and of
# the other wide inputs behind it.
buffer_ports -inputs -outputs
global_connect

estimate_parasitics -placement
repair_design
global_connect

join_middle_region
detailed_placement
improve_placement
check_placement -verbose

save_stage place

# ------------------------------------------------------------------
# Placed timing and checks
# ------------------------------------------------------------------

# The engines are timed by their slow views; clocks are still ideal.
estimate_parasitics -placement
write_cluster_reports place

if { [run_cluster_checks place] > 0 } {
  file delete [file join [stage_dir place] $design.odb]
  error "place: $::flow_faults faults, see FLOW FAULT lines"
}
