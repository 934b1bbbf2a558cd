# ------------------------------------------------------------------
# place.tcl  engine repair, detailed placement and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage global
pad_pick_logic

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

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

# Scan flops, clock gates, 5% derates and the setup uncertainty are all
# in; clocks are still ideal.
estimate_parasitics -placement
set reports [stage_dir place]

report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
              > [file join $reports timing_slow.rpt]
report_checks -path_delay max -corner slow -to [swap_path_ends] -group_path_count 10 \
              > [file join $reports swap_path.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
              > [file join $reports hold_fast.rpt]

set swap_slack 1e30
foreach pin [swap_path_ends] {
  set swap_slack [expr { min($swap_slack, [get_property $pin slack_max]) }]
}

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr { [$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2 }]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
  }
}

set summary [open [file join $reports summary.rpt] w]
puts $summary [format "%-24s %12.3f ns" "setup wns (slow)"      [worst_slack -max -corner slow]]
puts $summary [format "%-24s %12.3f ns" "setup tns (slow)"      [total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %12.3f ns" "swap path slack (slow)" $swap_slack]
puts $summary [format "%-24s %12.3f ns" "hold wns (fast)"       [worst_slack -min -corner fast]]
puts $summary [format "%-24s %12d"      "cells"                 $cell_count]
puts $summary [format "%-24s %12.0f um2" "cell area"            $cell_area]
puts $summary [format "%-24s %12.0f um2" "macro area"           $macro_area]
puts $summary [format "%-24s %12.1f %%"  "utilization"          [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $summary

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if { [run_flow_checks place $supply_nets 1] > 0 } {
  file delete [file join [stage_dir place] $design.odb]
  error "place: $::flow_faults faults, see FLOW FAULT lines"
}
