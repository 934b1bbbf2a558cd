# ------------------------------------------------------------------
# path_wires.tcl  a top path split into cells, wires and clock
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "path-wires: $name is not set"
  }
  return [string trim $::env($name)]
}

foreach lib [setting PATH_LIBS] {
  read_liberty $lib
}
read_db [setting PATH_DB]
read_spef [setting PATH_SPEF]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting PATH_SDC]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
set stream [open [setting PATH_REPORT] w]
set reports {}

# Half the perimeter of the box around a net's pins, and the box
proc net_wire { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] == 0 } {
    return [list 0.0 {}]
  }
  set dx [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::dbu }]
  set dy [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu }]
  return [list [expr { $dx + $dy }] [format "%.0fx%.0f" $dx $dy]]
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

foreach { label from to } [setting PATH_ENDS] {
  # a from or to of several patterns joins them with '|'
  set from_pins [get_pins [split $from |]]
  set to_pins   [get_pins [split $to |]]
  set paths [find_timing_paths -path_delay max -through $from_pins -to $to_pins \
               -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "path-wires: no path from $from to $to"
  }
  set path [lindex $paths 0]
  puts $stream "path $label: $from -> $to, slack [format %.3f [get_property $path slack]] ns"
  puts $stream [format "%-58s %-24s %8s %8s %9s %-12s %s" point cell delay time hpwl_um box_um location_um]
  set previous ""
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set wire_length 0.0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set name [get_full_name $pin]
    set time [get_property $point arrival]
    set delay [expr { $previous eq "" ? 0.0 : $time - $previous }]
    set previous $time
    set master ""
    set location ""
    set wire ""
    set span ""
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" } {
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set location [format "%.0f %.0f" [expr { $x / $dbu }] [expr { $y / $dbu }]]
    }
    if { [get_property $pin direction] eq "output" } {
      incr cells
      set cell_delay [expr { $cell_delay + $delay }]
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $net ne "NULL" } {
        lassign [net_wire $net] wire span
        set wire_length [expr { $wire_length + $wire }]
        set wire [format %.0f $wire]
      }
    } else {
      set wire_delay [expr { $wire_delay + $delay }]
    }
    puts $stream [format "%-58s %-24s %8.3f %8.3f %9s %-12s %s" $name $master $delay $time $wire $span $location]
  }
  puts $stream [format "cells %d, cell delay %.3f ns, wire delay %.3f ns, half perimeter of the nets %.0f um" \
                  $cells $cell_delay $wire_delay $wire_length]
  puts $stream ""
  lappend reports $from_pins $to_pins
}
close $stream

# the same paths with both clocks expanded
foreach { from to } $reports {
  report_checks -path_delay max -through $from -to $to -format full_clock_expanded \
    -fields {cap slew} -digits 3 >> [setting PATH_REPORT]
}
puts "path-wires: [setting PATH_REPORT] written"
