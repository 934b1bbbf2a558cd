# ------------------------------------------------------------------
# groute.tcl  cluster engine-pin diodes, global route and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts

# ------------------------------------------------------------------
# Diodes at the engine edges
# ------------------------------------------------------------------

# The router's antenna checks see an engine pin only through the
# antenna areas of its abstract. An input without a gate area gets a
# diode beside it, and a gate that an output without a diffusion area
# drives gets one beside that gate. Pins that the abstract describes are
# left to the repairs below: a diode legalized far from its pin joins
# the net only on an upper layer, which sign-off does not count.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $diode_master]
set diodes 0

proc add_diode { net x y } {
  set inst [odb::dbInst_create $::block $::diode "engine_diode_$::diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}

proc antenna_area_missing { mterm kind } {
  set model [$mterm getDefaultAntennaModel]
  if { $kind eq "gate" } {
    return [expr { $model eq "NULL" || [llength [$model getGateArea]] == 0 }]
  }
  return [expr { [llength [$mterm getDiffArea]] == 0 }]
}

foreach engine [$block getInsts] {
  if { [[$engine getMaster] getName] ne $engine_master } {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni { SIGNAL CLOCK } } {
      continue
    }
    if { [$iterm isInputSignal] && [antenna_area_missing [$iterm getMTerm] gate] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] && [antenna_area_missing [$iterm getMTerm] diffusion] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          lassign [[$sink getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna: $diodes diodes at engine pins without antenna areas and at the gates that such pins drive"

global_connect
join_middle_region
detailed_placement
check_placement -verbose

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
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# The flow times scan_en at the functional period, so its paths take
# the whole repair. The functional paths are repaired first as sign-off's
# func mode sees them, with scan_en held low and a wider margin.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $function_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
join_middle_region
detailed_placement
global_route -end_incremental

# diodes on global routes for the top's own nets, ahead of the detailed
# router's own cure
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
join_middle_region
detailed_placement
global_route -end_incremental
global_connect

check_placement -verbose
save_stage groute

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

estimate_parasitics -global_routing
write_cluster_reports groute

if { [run_cluster_checks groute] > 0 } {
  file delete [file join [stage_dir groute] $design.odb]
  error "groute: $::flow_faults faults, see FLOW FAULT lines"
}
