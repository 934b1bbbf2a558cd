# ------------------------------------------------------------------
# place.tcl  cluster placement, repair and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
global_connect

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
improve_placement
check_placement -verbose

save_stage place

# ------------------------------------------------------------------
# Placed timing, slow corner
# ------------------------------------------------------------------

# The engines are timed by their slow views; clocks are still ideal.
estimate_parasitics -placement
set reports [stage_dir place]

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
              > [file join $reports timing_slow.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 \
              > [file join $reports hold_fast.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
              > [file join $reports electrical.rpt]

set block      [ord::get_db_block]
set dbu        [expr { double([$block getDbUnitsPerMicron]) }]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
  }
}

set summary [open [file join $reports summary.rpt] w]
puts $summary [format "%-24s %12.3f ns"  "setup wns (slow)" [worst_slack -max -corner slow]]
puts $summary [format "%-24s %12.3f ns"  "setup tns (slow)" [total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %12.3f ns"  "hold wns (fast)"  [worst_slack -min -corner fast]]
puts $summary [format "%-24s %12d"       "cells"            $cell_count]
puts $summary [format "%-24s %12.0f um2" "cell area"        $cell_area]
puts $summary [format "%-24s %12.0f um2" "macro area"       $macro_area]
close $summary

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The macro and supply checks are the flow's own. Of the constraint
# checks, the endpoints in unconstrained_waived are let through (reasons
# in the settings); any other line of check_setup is a fault.
set ::flow_stage  place
set ::flow_faults 0
foreach line $::constraint_warnings {
  flow_fault "constraints: $line"
}

set check_report [file join $reports check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $check_report
set channel [open $check_report]
set lines   [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
  set endpoint [string trim $line]
  if { $endpoint eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $endpoint] } {
    continue
  }
  set waived 0
  foreach pattern $unconstrained_waived {
    if { [string match $pattern $endpoint] } {
      set waived 1
    }
  }
  if { !$waived } {
    flow_fault "check_setup: $line"
  }
}

check_macros
check_supplies $supply_nets 1

if { $::flow_faults > 0 } {
  file delete [file join [stage_dir place] $design.odb]
  error "place: $::flow_faults faults, see FLOW FAULT lines"
}
