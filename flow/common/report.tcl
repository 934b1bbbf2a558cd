# ------------------------------------------------------------------
# report.tcl  timing and size reports of a stage
# ------------------------------------------------------------------

proc stage_area {} {
  set block [ord::get_db_block]
  set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
  set core  [$block getCoreArea]
  set cells 0
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
  return [list $cells $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
}

# slack of the swap path with the ECO reserve given back
proc swap_path_slack {} {
  set slack 1e30
  foreach pin [swap_path_ends] {
    set slack [expr { min($slack, [get_property $pin slack_max]) }]
  }
  return [expr { $slack + $::swap_reserve }]
}

# Extracted wires for the timer of this session, by way of a SPEF that
# every corner reads.
proc read_extracted_parasitics { stage rules } {
  set spef [file join [stage_dir $stage] $::design.spef]
  restore_cut_resistance
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Paths, clocks and a summary of the stage. Setup is judged at the slow
# corner, hold at both.
proc write_stage_reports { stage } {
  set reports [stage_dir $stage]
  file mkdir $reports

  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
                > [file join $reports timing_slow.rpt]
  report_checks -path_delay max -corner slow -to [swap_path_ends] -group_path_count 10 \
                > [file join $reports swap_path.rpt]
  report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack \
                > [file join $reports hold_slow.rpt]
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
                > [file join $reports hold_fast.rpt]

  set clocks [file join $reports clocks.rpt]
  set channel [open $clocks w]
  foreach corner { slow fast } {
    puts $channel "corner $corner"
    foreach command [list [list report_clock_latency -corner $corner -digits 3] \
                          [list report_clock_skew -setup -corner $corner -digits 3] \
                          [list report_clock_skew -hold -corner $corner -digits 3]] {
      with_output_to_variable text $command
      puts $channel $text
    }
  }
  close $channel

  lassign [stage_area] cells cell_area macro_area utilization
  set summary [open [file join $reports summary.rpt] w]
  puts $summary [format "%-26s %12.3f ns"  "setup wns (slow)"       [worst_slack -max -corner slow]]
  puts $summary [format "%-26s %12.3f ns"  "setup tns (slow)"       [total_negative_slack -max -corner slow]]
  puts $summary [format "%-26s %12.3f ns"  "swap path slack (slow)" [swap_path_slack]]
  puts $summary [format "%-26s %12.3f ns"  "hold wns (slow)"        [worst_slack -min -corner slow]]
  puts $summary [format "%-26s %12.3f ns"  "hold tns (slow)"        [total_negative_slack -min -corner slow]]
  puts $summary [format "%-26s %12.3f ns"  "hold wns (fast)"        [worst_slack -min -corner fast]]
  puts $summary [format "%-26s %12.3f ns"  "hold tns (fast)"        [total_negative_slack -min -corner fast]]
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    foreach corner { slow fast } {
      puts $summary [format "%-26s %12.3f ns" "mean clock latency ($corner)" [mean_clock_arrival clk $corner]]
    }
  }
  puts $summary [format "%-26s %12d"       "cells"                  $cells]
  puts $summary [format "%-26s %12.0f um2" "cell area"              $cell_area]
  puts $summary [format "%-26s %12.0f um2" "macro area"             $macro_area]
  puts $summary [format "%-26s %12.1f %%"  "utilization"            $utilization]
  close $summary
}
