# ------------------------------------------------------------------
# view_check.tcl  a block's own boundary timing at one corner
# ------------------------------------------------------------------

# Times the routed block (the engine or the cluster) on its wires, under
# the settings of the run that writes its timing views
# (flow/pec_engine/views.tcl, flow/pec_cluster/views.tcl): one corner's
# libraries, the block's constraints without SIGNOFF_MODE (the 7.5 ns
# functional clock, scan_en left free), no driving cell on any port, so
# that the ports see a transition of 0, and propagated clocks. It writes,
# for checks/view_check.py to hold against the view of the same corner:
#
#   input  for each data input, rise and fall, the setup and hold
#          constraint against the clock edge that captures it, over
#          every register that the port reaches:
#            setup = late data delay - early clock latency + setup time
#            hold  = late clock latency - early data delay + hold time
#          These are check arcs, which the top does not derate, so they
#          are timed with the constraints' 5% derates. With the port's
#          input delay and the clock uncertainty at 0 they are
#          edge - slack (setup) and -slack (hold).
#   clock  the least and greatest clock latency of clk at the register
#          clock pins, as report_clock_latency gives it, and
#   output for each output, rise and fall, the latest and the earliest
#          arrival after the launching clock edge, with the constraints'
#          load on the port. These are delay arcs, which the top derates
#          itself, so they are timed without derates. The port's load and
#          the block's own wire capacitance on the port's net are
#          written with them.
#
# Layout: VIEW_CHECK_DB, a routed database read with VIEW_CHECK_LEFS, or
# VIEW_CHECK_NETLIST, a final netlist linked under VIEW_CHECK_TOP (hard
# macros inside it come in by their Liberty views in VIEW_CHECK_LIBS).
#
# Wires: VIEW_CHECK_PARASITICS is "extract" (a database only; the flow's
# rules file, VIEW_CHECK_RCX, the result written to VIEW_CHECK_SPEF and
# read back) or the path of a SPEF to read. Every driver with a load must
# then have parasitics.
#
# The last line of the result is "end"; a result without it is no result.

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "view-check: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "view-check: missing input $path"
  }
  return $path
}

set corner      [setting VIEW_CHECK_CORNER]
set result_file [setting VIEW_CHECK_RESULT]
set parasitics  [setting VIEW_CHECK_PARASITICS]
file delete -force $result_file

# ------------------------------------------------------------------
# Layout, corner and constraints, as the views' run has them
# ------------------------------------------------------------------

set database [expr { [info exists ::env(VIEW_CHECK_DB)] ? [string trim $::env(VIEW_CHECK_DB)] : "" }]
if { $database ne "" } {
  foreach lef [setting VIEW_CHECK_LEFS] {
    read_lef [need_file $lef]
  }
}
foreach lib [setting VIEW_CHECK_LIBS] {
  read_liberty [need_file $lib]
}
if { $database ne "" } {
  read_db [need_file $database]
  set layout $database
} else {
  set layout [need_file [setting VIEW_CHECK_NETLIST]]
  read_verilog $layout
  link_design [setting VIEW_CHECK_TOP]
}

if { [info exists ::env(SIGNOFF_MODE)] } {
  error "view-check: SIGNOFF_MODE is set; the views are written without it"
}

# TIMING_VIEW takes the drivers out of the engine's constraints. The
# cluster's constraints have no such switch, so set_driving_cell does
# nothing while they are read, as in the cluster's view script.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set ::view_check_drivers 0
rename set_driving_cell view_check_set_driving_cell
proc set_driving_cell { args } {
  incr ::view_check_drivers
}
set failed [catch { read_sdc [need_file [setting VIEW_CHECK_SDC]] } message]
rename set_driving_cell {}
rename view_check_set_driving_cell set_driving_cell
if { $failed } {
  error $message
}
set_propagated_clock [all_clocks]
if { $database ne "" } {
  source [need_file [setting VIEW_CHECK_RC]]
}

set clocks [all_clocks]
if { [llength $clocks] != 1 } {
  error "view-check: [llength $clocks] clocks, one (clk) expected"
}
set clock  [lindex $clocks 0]
set period [get_property $clock period]
# the clock object gives its waveform in seconds, the commands in ns
set scale     [expr {$period / [$clock period]}]
set rise_edge [expr {[lindex [$clock waveform] 0] * $scale}]
set fall_edge [expr {[lindex [$clock waveform] 1] * $scale}]
set clock_port [get_ports clk]

# ------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------

if { $parasitics eq "extract" } {
  if { $database eq "" } {
    error "view-check: a netlist has no wires to extract; name a SPEF"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { !$routed } {
    error "view-check: $database has no routed signal wire to extract"
  }
  set spef [setting VIEW_CHECK_SPEF]
  file delete -force $spef
  # cut resistances of the technology LEF, as the views' and the sign-off's
  # extractions take them
  set ::env(FLOW_LEFS) [setting VIEW_CHECK_LEFS]
  source [file join [file dirname [file normalize [info script]]] .. flow common kit.tcl]
  restore_cut_resistance
  extract_parasitics -ext_model_file [need_file [setting VIEW_CHECK_RCX]]
  write_spef $spef
  set source "extracted with [setting VIEW_CHECK_RCX], written to $spef"
} else {
  set spef $parasitics
  set source "read from $spef"
}

# A SPEF that names what the netlist lacks would time with partial wires.
utl::redirectStringBegin
set failed [catch { read_spef [need_file $spef] } message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if { $failed } {
  error "view-check: $spef does not match the layout ($message)"
}
set warnings [regexp -all -line {^\[WARNING} $text]
if { $warnings > 0 } {
  error "view-check: $spef: $warnings warnings while read"
}

# Drivers without parasitics. Outputs that drive nothing (SRAM read ports
# left open) have no wire to extract and are not counted.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if { ![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed] } {
  puts -nonewline $annotation
  error "view-check: parasitic annotation report not understood"
}
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] \
                                     + [llength [get_ports -quiet -of_objects $net]] > 1) } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] > 0 } {
  error "view-check: [llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}

set lines {}
lappend lines "corner $corner"
lappend lines "layout $layout"
lappend lines "constraints [setting VIEW_CHECK_SDC], $::view_check_drivers driving cell commands left out"
lappend lines "parasitics $source, $listed drivers unannotated, none with a load"
lappend lines "clock [get_name $clock] period $period waveform $rise_edge $fall_edge"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

set inputs  {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name eq [get_full_name $clock_port] } {
    continue
  }
  switch -- $direction {
    input  { lappend inputs $port }
    output { lappend outputs $port }
    power - ground {
      lappend lines "supply $name $direction"
      continue
    }
    default { error "view-check: port $name is $direction" }
  }
  if { $direction eq "output" } {
    # The constraints' load (set_load, in farads, written in pF), which the
    # top's own load stands for, and the block's own wire on the port's
    # net, which the driver sees as well.
    set load [expr {1e12 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    set net  [get_nets -quiet -of_objects $port]
    set wire [expr {$net eq "" ? 0.0 : [get_property $net wire_capacitance]}]
    lappend lines [format "port %s %s load %.6f wire %.6f" $name $direction $load $wire]
  } else {
    lappend lines "port $name $direction"
  }
}

# ------------------------------------------------------------------
# Inputs, with the constraints' derates
# ------------------------------------------------------------------

# A setup or hold constraint is a check arc, which the top does not
# derate, so it holds the block's own derated delays. The port gets a
# 0 ns input delay at the rising edge, the outputs no delay and the clock
# no uncertainty, so that every path end from the port is a check at a
# register and the constraint follows from its slack.
set_clock_uncertainty -setup 0.0 $clock
set_clock_uncertainty -hold  0.0 $clock
unset_output_delay -clock $clock [all_outputs]

# The view writer keeps no path delay: the cluster's set_max_delay on
# rst_n (3.75 ns, clock latency ignored) becomes a plain setup arc at the
# synchronizer, so the setup side of every exception from an input is
# taken back here. A false hold path stays, since the view has no hold
# arc for it either.
unset_path_exceptions -setup -from [all_inputs]

foreach port $inputs {
  set_input_delay 0.0 -clock $clock $port
}

# worst path end of a list (least slack), or ""
proc worst_end { ends } {
  set worst ""
  foreach path_end $ends {
    if { $worst eq "" || [get_property $path_end slack] < [get_property $worst slack] } {
      set worst $path_end
    }
  }
  return $worst
}

# capture edge times: setup against the next edge, hold against the
# launching one (the port launches at the rising edge)
set setup_edge [dict create rise [expr {$rise_edge + $period}] fall $fall_edge]
set hold_edge  [dict create rise $rise_edge fall [expr {$fall_edge - $period}]]

foreach port $inputs {
  set name [get_full_name $port]
  foreach data {rise fall} {
    foreach capture {rise fall} {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -${data}_from $port -${capture}_to $clock -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
        set worst [worst_end $ends]
        if { $worst eq "" } {
          continue
        }
        set arrival  [get_property $worst arrival]
        set required [get_property $worst required]
        if { $check eq "setup" } {
          set value [expr {$arrival - $required + [dict get $setup_edge $capture]}]
        } else {
          set value [expr {$required - $arrival - [dict get $hold_edge $capture]}]
        }
        set endpoint [get_property $worst endpoint]
        if { [get_property $endpoint is_port] } {
          error "view-check: $name reaches the output [get_full_name $endpoint], which should carry no delay"
        }
        set endpoint [get_full_name $endpoint]
        lappend lines [format "input %s %s %s %s %.6f at %s" $name $data $capture $check $value $endpoint]
      }
    }
  }
}

# ------------------------------------------------------------------
# Clock latency and outputs, without derates
# ------------------------------------------------------------------

# Clock tree paths and clock-to-output arcs are delay arcs, which the top
# derates itself when it times the block's instances; the view holds
# them without derates, and so are they timed here. Only clock-launched
# paths reach the outputs: the inputs carry no delay.
unset_timing_derate
unset_input_delay -clock $clock $inputs
foreach port $outputs {
  set_output_delay 0.0 -clock $clock $port
}

# report_clock_latency lists "SOURCE -> SINK" edge pairs, each ending in
# a line "MIN MAX latency". The figure for a source edge is the least
# minimum and the greatest maximum over its pairs. At a hard macro's clock
# pin the tree inside it, from its library's clock tree paths, is added
# (the engines in the cluster), as the view's own clock tree paths have it.
utl::redirectStringBegin
report_clock_latency -clock $clock -include_internal_latency -digits 6
set text [utl::redirectStringEnd]
set latency [dict create]
set pair ""
foreach line [split $text "\n"] {
  if { [regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to] } {
    set pair $from
  } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late] } {
    if { $pair eq "" } {
      error "view-check: clock latency line before its edges: $line"
    }
    foreach {key value compare} [list "$pair min" $early < "$pair max" $late >] {
      if { ![dict exists $latency $key] || [expr "$value $compare [dict get $latency $key]"] } {
        dict set latency $key $value
      }
    }
    set pair ""
  }
}
foreach key {{rise min} {rise max} {fall min} {fall max}} {
  if { ![dict exists $latency $key] } {
    puts -nonewline $text
    error "view-check: no clock latency for [join $key]"
  }
  lappend lines "clock_latency [join $key] [format %.6f [dict get $latency $key]]"
}

foreach port $outputs {
  set name [get_full_name $port]
  foreach launch {rise fall} {
    set launch_time [expr {$launch eq "rise" ? $rise_edge : $fall_edge}]
    foreach data {rise fall} {
      foreach delay {max min} {
        set ends [find_timing_paths -${launch}_from $clock -${data}_to $port -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
        if { [llength $ends] == 0 } {
          continue
        }
        set values {}
        foreach path_end $ends {
          lappend values [expr {[get_property $path_end arrival] - $launch_time}]
        }
        set value [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
        set start [get_property [lindex $ends 0] startpoint]
        if { [get_property $start is_port] } {
          error "view-check: $name is reached from the input [get_full_name $start], which should carry no delay"
        }
        set start [get_full_name $start]
        lappend lines [format "output %s %s %s %s %.6f from %s" $name $launch $data $delay $value $start]
      }
    }
  }
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

lappend lines "end"
set stream [open $result_file w]
puts $stream [join $lines "\n"]
close $stream
puts "view-check: $corner: [llength $inputs] inputs, [llength $outputs] outputs timed, result $result_file"
