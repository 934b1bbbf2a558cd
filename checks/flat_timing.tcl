# ------------------------------------------------------------------
# flat_timing.tcl  both levels timed flat in one mode and corner
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "flat-timing: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "flat-timing: missing input $path"
  }
  return $path
}

set mode           [setting FLAT_MODE]
set corner         [setting FLAT_CORNER]
set clocks         [setting FLAT_CLOCKS]
set result_file    [setting FLAT_RESULT]
set path_file      [setting FLAT_PATHS]
set engine_master  pec_engine
set top            pec_cluster
set crossing_paths 10

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [setting FLAT_ENGINE_NETLIST]]
read_verilog [need_file [setting FLAT_CLUSTER_NETLIST]]
link_design -hier $top

set engines {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq $engine_master } {
    lappend engines [get_property $cell full_name]
  }
}
set engines [lsort $engines]
if { [llength $engines] != 4 } {
  error "flat-timing: [llength $engines] instances of $engine_master, 4 expected"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# A level without a SPEF is timed with pin loads alone. Every SPEF named
# must be read without a single unmatched net, since a stale file from
# another netlist would otherwise time silently with partial wires.
proc read_parasitics { spef path } {
  utl::redirectStringBegin
  set failed [catch {
    if { $path eq "" } {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  } message]
  set text [utl::redirectStringEnd]
  if { $failed } {
    puts -nonewline $text
    error "flat-timing: $spef does not match the netlist ($message)"
  }
  set warnings [regexp -all -line {^\[WARNING} $text]
  if { $warnings > 0 } {
    puts -nonewline $text
    error "flat-timing: $spef: $warnings warnings while read, a name or design that does not match"
  }
}

set cluster_spef [setting FLAT_CLUSTER_SPEF]
set engine_spef  [setting FLAT_ENGINE_SPEF]
if { $cluster_spef ne "none" } {
  read_parasitics [need_file $cluster_spef] ""
}
if { $engine_spef ne "none" } {
  foreach engine $engines {
    read_parasitics [need_file $engine_spef] $engine
  }
}

# Drivers without wires, zero once both levels have their SPEF. Outputs
# that drive nothing (SRAM ports left open) have no wire to extract.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if { $net ne "" && [llength [get_pins -of_objects $net]] > 1 } {
    incr unannotated
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Behind a built tree the port delays count from the mean clock arrival
# at the registers, which the constraints look up only when told so.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [need_file [setting FLAT_SDC]]
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# ------------------------------------------------------------------
# Paths across the engine boundary
# ------------------------------------------------------------------

# hierarchical pins of every engine instance
set boundary [get_pins -of_objects [get_cells $engines]]

proc path_line { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return [format "%8.3f  %s -> %s" [get_property $path_end slack] $start $end]
}

proc crossing_slack { boundary delay count lines_name } {
  upvar $lines_name lines
  set paths [find_timing_paths -through $boundary -path_delay $delay \
               -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set slacks {}
  foreach path_end $paths {
    lappend slacks [list [get_property $path_end slack] [path_line $path_end]]
  }
  if { [llength $slacks] == 0 } {
    error "flat-timing: no timed path crosses the engine boundary ($delay)"
  }
  set slacks [lsort -real -index 0 $slacks]
  foreach entry [lrange $slacks 0 [expr {$count - 1}]] {
    lappend lines [lindex $entry 1]
  }
  return [lindex $slacks 0 0]
}

set setup_lines {}
set hold_lines  {}
set crossing_setup [crossing_slack $boundary max $crossing_paths setup_lines]
set crossing_hold  [crossing_slack $boundary min $crossing_paths hold_lines]

set stream [open $path_file w]
puts $stream "mode $mode, corner $corner, clocks $clocks"
puts $stream "\nworst setup paths through the engine boundary (slack ns)"
puts $stream [join $setup_lines "\n"]
puts $stream "\nworst hold paths through the engine boundary (slack ns)"
puts $stream [join $hold_lines "\n"]
puts $stream ""
close $stream

report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3 >> $path_file
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 3 >> $path_file
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $path_file
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $path_file

# ------------------------------------------------------------------
# Port budgets of every engine
# ------------------------------------------------------------------

# Each engine port is held to the time that the engine's own constraints
# gave it in the engine's session (PORT_TIMES): an input must reach the
# engine's loads no later (setup) and no earlier (hold) than there, and
# the top must require an output no earlier (setup) and no later (hold)
# than the engine's constraints did. Both sessions count from their own
# mean register clock arrival.
proc flat_pin { name } {
  set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if { [llength $pins] != 1 || [get_full_name $pins] ne $name } {
    error "flat-timing: no pin $name in the assembly"
  }
  return $pins
}

source [file join [file dirname [info script]] port_times.tcl]

set times_file [need_file [setting PORT_TIMES]]
set budget_file [setting FLAT_BUDGETS]
set stream [open $times_file]
set times [split [string trim [read $stream]] "\n"]
close $stream
set budget_lines {}
set compared 0
set failing 0
set not_compared {}
set worst_budget(max) 1e9
set worst_budget(min) 1e9

# Budgets are judged on the signed-off levels only, whose engine sign-off
# constraints give the port times.
if { [regexp {^none all (\S+)$} [lindex $times 0] -> reason] } {
  set failing -1
  set engines_budgeted {}
  lappend not_compared "every port ($reason)"
} elseif { ![regexp {^mean (\S+) registers \d+ mode (\S+)$} [lindex $times 0] -> engine_mean times_mode] || $times_mode ne $mode } {
  error "flat-timing: $times_file has no mean clock arrival of mode $mode"
} else {
  set engines_budgeted $engines
}

foreach engine $engines_budgeted {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [string first "$engine/" [get_full_name $pin]] == 0 } {
      set value [get_property $pin arrival_max_rise]
      if { [timed $value] } { lappend arrivals $value }
    }
  }
  if { [llength $arrivals] == 0 } {
    error "flat-timing: no timed register clock pin in $engine"
  }
  set offset [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $engine_mean }]

  foreach line [lrange $times 1 end] {
    set fields [split $line " "]
    if { [lindex $fields 0] eq "none" } {
      if { [llength $fields] != 3 } {
        error "flat-timing: unparsed line in $times_file: $line"
      }
      lappend not_compared "[lindex $fields 1] ([lindex $fields 2])"
      continue
    }
    if { [llength $fields] != 5 || [lindex $fields 0] ni {in out} || [lindex $fields 2] ni {max min} } {
      error "flat-timing: unparsed line in $times_file: $line"
    }
    lassign $fields direction port check pin engine_time
    set kind ${direction}_$check
    set own [expr { $engine_time + $offset }]
    set object [flat_pin $engine/$pin]
    set flat [pin_time $object $kind]
    if { $flat eq "" } {
      # an input that the top ties carries no timing
      if { $direction eq "in" && [sta::pin_sim_logic_value $object] in {0 1} } {
        lappend not_compared "$engine/$port (tied in the assembly)"
        continue
      }
      error "flat-timing: $engine/$pin is timed in the engine alone but not in the assembly ($kind)"
    }
    switch $kind {
      in_max  { set margin [expr { $own - $flat }] }
      in_min  { set margin [expr { $flat - $own }] }
      out_max { set margin [expr { $flat - $own }] }
      out_min { set margin [expr { $own - $flat }] }
    }
    incr compared
    if { $margin < $worst_budget($check) } {
      set worst_budget($check) $margin
    }
    if { $margin < 0 } {
      incr failing
    }
    lappend budget_lines [list $margin [format "%8.3f  %-3s %-3s %-28s %-12s engine %8.3f assembly %8.3f  %s" \
      $margin $direction $check $port $engine $own $flat $pin]]
  }
}
if { $compared == 0 && $failing >= 0 } {
  error "flat-timing: no engine port was compared with its budget"
}

set stream [open $budget_file w]
puts $stream "mode $mode, corner $corner: engine ports against the engine's constraints (margin ns, times from the cluster's clock source)"
puts $stream "compared $compared, beyond budget $failing, not compared: [lsort -unique $not_compared]"
foreach entry [lsort -real -index 0 $budget_lines] {
  puts $stream [lindex $entry 1]
}
close $stream

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set line [format "flat %-5s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f crossing_setup %8.3f crossing_hold %8.3f unannotated %d budget_setup %8.3f budget_hold %8.3f budget_failing %d" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $crossing_setup $crossing_hold $unannotated \
            $worst_budget(max) $worst_budget(min) $failing]
puts $line
set stream [open $result_file w]
puts $stream $line
close $stream
