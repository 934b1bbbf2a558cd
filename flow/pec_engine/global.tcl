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

# buffers of the timing-driven repair join the supplies
global_connect

save_stage global

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if { [run_flow_checks global $supply_nets 0] > 0 } {
  file delete [file join [stage_dir global] $design.odb]
  error "global: $::flow_faults faults, see FLOW FAULT lines"
}
