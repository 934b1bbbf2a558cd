# ------------------------------------------------------------------
# report.tcl  cluster stage reports, summary and checks
# ------------------------------------------------------------------

proc cluster_area {} {
  set block [ord::get_db_block]
  set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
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
  return [list $cells $cell_area $macro_area]
}

# engine pins of one direction
proc engine_pins { direction } {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::engine_master"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == $direction"]
  }
  return $pins
}

# worst slack of the paths that match, or nothing where none does
proc worst_path_slack { corner side args } {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc summary_line { channel label value unit } {
  if { $value eq "" } {
    puts $channel [format "%-30s %12s" $label "none"]
  } elseif { [string is integer $value] } {
    puts $channel [format "%-30s %12d %s" $label $value $unit]
  } else {
    puts $channel [format "%-30s %12.3f %s" $label $value $unit]
  }
}

# Paths, clocks and a summary of the stage. Setup is judged at the slow
# corner and hold at both; hold between the spine and the engines is
# given apart, into the engines and out of them.
proc write_cluster_reports { stage } {
  set reports [stage_dir $stage]
  file mkdir $reports

  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
                > [file join $reports timing_slow.rpt]
  report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack \
                > [file join $reports hold_slow.rpt]
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
                > [file join $reports hold_fast.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
                > [file join $reports electrical.rpt]

  set inputs  [engine_pins input]
  set outputs [engine_pins output]

  set tree [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
  if { $tree } {
    set channel [open [file join $reports clocks.rpt] w]
    foreach corner { slow fast } {
      puts $channel "corner $corner"
      foreach command [list [list report_clock_latency -corner $corner -digits 3] \
                            [list report_clock_skew -setup -corner $corner -digits 3] \
                            [list report_clock_skew -hold -corner $corner -digits 3]] {
        with_output_to_variable text $command
        puts $channel $text
      }
      puts $channel "engine clock pins (top tree only)"
      foreach cell [get_cells -filter "ref_name == $::engine_master"] {
        set pin [get_pins [get_full_name $cell]/clk]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        puts $channel "[get_full_name $pin]\n$text"
      }
    }
    close $channel
  }

  lassign [cluster_area] cells cell_area macro_area
  set summary [open [file join $reports summary.rpt] w]
  summary_line $summary "setup wns (slow)"            [worst_slack -max -corner slow] ns
  summary_line $summary "setup tns (slow)"            [total_negative_slack -max -corner slow] ns
  summary_line $summary "hold wns (slow)"             [worst_slack -min -corner slow] ns
  summary_line $summary "hold wns (fast)"             [worst_slack -min -corner fast] ns
  summary_line $summary "hold tns (fast)"             [total_negative_slack -min -corner fast] ns
  foreach corner { slow fast } {
    summary_line $summary "hold into engines ($corner)"  [worst_path_slack $corner min -to $inputs] ns
    summary_line $summary "hold from engines ($corner)"  [worst_path_slack $corner min -from $outputs] ns
  }
  if { $tree } {
    foreach corner { slow fast } {
      summary_line $summary "mean clock latency ($corner)" [mean_clock_arrival clk $corner] ns
    }
  }
  summary_line $summary "cells"      $cells ""
  summary_line $summary "cell area"  [expr { round($cell_area) }] um2
  summary_line $summary "macro area" [expr { round($macro_area) }] um2
  close $summary
}

# The macro and supply checks are the flow's own. Of the constraint
# checks, the endpoints in unconstrained_waived are let through (reasons
# in the settings); any other line of check_setup is a fault.
proc run_cluster_checks { stage } {
  set ::flow_stage  $stage
  set ::flow_faults 0
  foreach line $::constraint_warnings {
    flow_fault "constraints: $line"
  }

  set check_report [file join [stage_dir $stage] check_setup.rpt]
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
    foreach pattern $::unconstrained_waived {
      if { [string match $pattern $endpoint] } {
        set waived 1
      }
    }
    if { !$waived } {
      flow_fault "check_setup: $line"
    }
  }

  check_macros
  check_supplies $::supply_nets 1
  return $::flow_faults
}
