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
# Result
# ------------------------------------------------------------------

set line [format "flat %-5s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f crossing_setup %8.3f crossing_hold %8.3f unannotated %d" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $crossing_setup $crossing_hold $unannotated]
puts $line
set stream [open $result_file w]
puts $stream $line
close $stream
