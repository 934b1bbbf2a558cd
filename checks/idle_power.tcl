# ------------------------------------------------------------------
# idle_power.tcl  standard-cell power of one simulated window
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "idle-power: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "idle-power: missing input $path"
  }
  return $path
}

set run         [setting POWER_RUN]
set clocks      [setting POWER_CLOCKS]
set result_file [setting POWER_RESULT]
set top         pec_cluster

# ------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------

foreach lib [setting POWER_LIBS] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [setting POWER_ENGINE_NETLIST]]
read_verilog [need_file [setting POWER_CLUSTER_NETLIST]]
link_design -hier $top

set engines {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "pec_engine" } {
    lappend engines [get_property $cell full_name]
  }
}
if { [llength $engines] != 4 } {
  error "idle-power: [llength $engines] engine instances, 4 expected"
}

# A SPEF that names nets the netlist lacks belongs to another netlist
proc read_parasitics { spef args } {
  utl::redirectStringBegin
  set failed [catch { read_spef {*}$args [need_file $spef] } message]
  set text [utl::redirectStringEnd]
  if { $failed || [regexp -line {^\[WARNING} $text] } {
    puts -nonewline $text
    error "idle-power: $spef does not match the netlist $message"
  }
}

set cluster_spef [setting POWER_CLUSTER_SPEF]
set engine_spef  [setting POWER_ENGINE_SPEF]
if { $cluster_spef ne "none" } {
  read_parasitics $cluster_spef
}
if { $engine_spef ne "none" } {
  foreach engine $engines {
    read_parasitics $engine_spef -path $engine
  }
}

# ------------------------------------------------------------------
# Clock and activity
# ------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [need_file [setting POWER_SDC]]
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# Every net of the dump gives its value to all pins on it, so the
# cells' input pins are annotated as well as the drivers.
read_vcd -nets -scope [setting POWER_SCOPE] \
  -begin_time [setting POWER_BEGIN_PS] -end_time [setting POWER_END_PS] \
  [need_file [setting POWER_VCD]]

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
set unannotated 0
set annotated   0
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
regexp -line {^vcd\s+(\d+)} $annotation -> annotated

# ------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------

utl::redirectStringBegin
report_power -digits 6
set report [utl::redirectStringEnd]
puts $report

proc group_total { report group } {
  if { ![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total] } {
    error "idle-power: no $group line in the power report"
  }
  return $total
}

# milliwatts; SRAM and pad power are left out of the standard cells
set total_mw  [expr {[group_total $report Total] * 1e3}]
set macro_mw  [expr {[group_total $report Macro] * 1e3}]
set pad_mw    [expr {[group_total $report Pad] * 1e3}]
set clock_mw  [expr {[group_total $report Clock] * 1e3}]
set cells_mw  [expr {$total_mw - $macro_mw - $pad_mw}]

set line [format "power %s cells_mw %.6f total_mw %.6f macro_mw %.6f clock_mw %.6f annotated %d unannotated %d" \
            $run $cells_mw $total_mw $macro_mw $clock_mw $annotated $unannotated]
puts $line
set stream [open $result_file w]
puts $stream $line
close $stream
