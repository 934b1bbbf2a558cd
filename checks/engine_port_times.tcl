# ------------------------------------------------------------------
# engine_port_times.tcl  port times under the engine's own constraints
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "port-times: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "port-times: missing input $path"
  }
  return $path
}

set mode   [setting FLAT_MODE]
set table  [setting PORT_TIMES]
set design pec_engine

# ------------------------------------------------------------------
# Engine alone, as its sign-off times it
# ------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting FLAT_ENGINE_DB]]

utl::redirectStringBegin
set failed [catch { read_spef [need_file [setting FLAT_ENGINE_SPEF]] } message]
set text [utl::redirectStringEnd]
if { $failed || [regexp -line {^\[WARNING} $text] } {
  puts -nonewline $text
  error "port-times: the engine's parasitics do not match its netlist ($message)"
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [setting FLAT_ENGINE_SDC] {
  read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Pin times
# ------------------------------------------------------------------

source [file join [file dirname [info script]] port_times.tcl]

# ------------------------------------------------------------------
# Mean register clock arrival
# ------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if { [timed $value] } { lappend arrivals $value }
}
if { [llength $arrivals] == 0 } {
  error "port-times: no register clock pin is timed"
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# Inputs are judged at the leaf pins that the port's net loads, outputs
# at the leaf pin that drives the port's net, so that the engine's own
# wire counts on both sides.
set stream [open $table w]
puts $stream [format "mean %.4f registers %d mode %s" $mean [llength $arrivals] $mode]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach object [get_ports *] {
  set port [get_full_name $object]
  if { $port in $clock_ports } {
    puts $stream "none $port clock"
    continue
  }
  # scan_en holds the scan ports off the function in mode func
  if { $mode eq "func" && [string match scan_* $port] } {
    puts $stream "none $port scan-port-compared-in-mode-shift"
    continue
  }
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm ne "NULL" && [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  if { $net eq "NULL" } {
    puts $stream "none $port unconnected"
    continue
  }
  set direction [get_property $object direction]
  set lines {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if { [llength $pin] != 1 || [get_full_name $pin] ne $name } {
      error "port-times: no timing pin $name on the net of $port"
    }
    set pin_direction [$iterm getIoType]
    if { $direction eq "input" && $pin_direction eq "INPUT" } {
      set late  [pin_time $pin in_max]
      set early [pin_time $pin in_min]
      if { $late ne "" }  { lappend lines [format "in %s max %s %.4f" $port $name $late] }
      if { $early ne "" } { lappend lines [format "in %s min %s %.4f" $port $name $early] }
    } elseif { $direction eq "output" && $pin_direction eq "OUTPUT" } {
      set late  [pin_time $pin out_max]
      set early [pin_time $pin out_min]
      if { $late ne "" }  { lappend lines [format "out %s max %s %.4f" $port $name $late] }
      if { $early ne "" } { lappend lines [format "out %s min %s %.4f" $port $name $early] }
    }
  }
  if { [llength $lines] == 0 } {
    puts $stream "none $port untimed"
  } else {
    puts $stream [join $lines "\n"]
  }
}
close $stream
puts "port-times: [llength [get_ports *]] ports of $design in mode $mode, mean clock arrival [format %.3f $mean] ns"
