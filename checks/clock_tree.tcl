# ------------------------------------------------------------------
# clock_tree.tcl  figures of the cluster's clock tree, one corner
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "clock-tree: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "clock-tree: missing input $path"
  }
  return $path
}

set corner      [setting TREE_CORNER]
set result_file [setting TREE_RESULT]

# ------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------

foreach lef [setting TREE_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [setting TREE_LIBS] {
  read_liberty [need_file $lib]
}
read_db [need_file [setting TREE_DB]]
read_spef [need_file [setting TREE_SPEF]]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc [setting TREE_SDC] {
  read_sdc [need_file $sdc]
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Tree cells and nets
# ------------------------------------------------------------------

# The tree is walked from the clock port through buffers, inverters and
# clock gates; every other cell on a tree net is a sink.
proc is_tree_cell { master } {
  regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)\w*$} $master
}

set clock_net [[$block findBTerm clk] getNet]
set pending   [list $clock_net]
set tree_nets {}
set tree_cells {}
set buffers 0
set gates 0
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![is_tree_cell $master] || [[$iterm getMTerm] getName] ni {A CLK} } {
      continue
    }
    lappend tree_cells $inst
    if { [string match sg13g2_*lgcp* $master] } {
      incr gates
    } else {
      incr buffers
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

# routed wire length of every tree net
set wire_um 0.0
foreach net $tree_nets {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    error "clock-tree: net [$net getName] has no routing"
  }
  set wire_um [expr { $wire_um + [$wire getLength] / double($dbu) }]
}

# largest distance from a driver on the tree to one of its sinks
proc pin_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

set leaf_distance 0.0
set leaf_where ""
set register_distance 0.0
set register_where ""
set sink_pins {}
foreach net $tree_nets {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver || [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_tree_cell [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK} } {
      continue
    }
    lappend sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if { $driver eq "NULL" } {
      continue
    }
    lassign [pin_center $driver] x0 y0
    lassign [pin_center $iterm] x1 y1
    set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
    if { $distance > $leaf_distance } {
      set leaf_distance $distance
      set leaf_where "[[$driver getInst] getName] to [$inst getName]"
    }
    if { ![[$inst getMaster] isBlock] && $distance > $register_distance } {
      set register_distance $distance
      set register_where "[[$driver getInst] getName] to [$inst getName]"
    }
  }
}

# ------------------------------------------------------------------
# Arrivals and slew
# ------------------------------------------------------------------

set engine_pins {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend register_pins $pin
}
foreach cell [get_cells -filter "ref_name == pec_engine"] {
  lappend engine_pins [get_pins [get_full_name $cell]/clk]
}
if { [llength $engine_pins] != 4 } {
  error "clock-tree: [llength $engine_pins] engine clock pins, 4 expected"
}

set top_arrivals {}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $register_pins {
  set name [get_full_name $pin]
  if { [string match u_engine_* $name] } {
    continue
  }
  lappend top_arrivals [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
foreach pin $engine_pins {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}

set top_min  [tcl::mathfunc::min {*}$top_arrivals]
set top_max  [tcl::mathfunc::max {*}$top_arrivals]
set top_mean [expr { [tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals] }]

# The shared latency of the engine pins is the arrival at the output of
# the last tree cell that all four are behind.
proc tree_path { pin_name } {
  set path {}
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 "[$inst getName]/[[$driver getMTerm] getName]"]
    set iterm "NULL"
    foreach candidate [$inst getITerms] {
      if { [[$candidate getMTerm] getName] in {A CLK} } {
        set iterm $candidate
      }
    }
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $path
}

set paths {}
foreach pin $engine_pins {
  lappend paths [tree_path [get_full_name $pin]]
}
set shared_pin ""
for { set level 0 } { 1 } { incr level } {
  set step [lindex $paths 0 $level]
  if { $step eq "" } {
    break
  }
  set same 1
  foreach path $paths {
    if { [lindex $path $level] ne $step } {
      set same 0
    }
  }
  if { !$same } {
    break
  }
  set shared_pin $step
}
set shared_latency 0.0
if { $shared_pin ne "" } {
  set shared_latency [expr { min([get_property [get_pins $shared_pin] arrival_max_rise], [get_property [get_pins $shared_pin] arrival_max_fall]) }]
}

# The last tree cell that the engine pins share with every register of
# the top is where their clock paths part; the latency behind it takes
# the on-chip variation between an engine and the top.
set parting_level [llength [lindex $paths 0]]
foreach pin $register_pins {
  set name [get_full_name $pin]
  if { [string match u_engine_* $name] } {
    continue
  }
  set path [tree_path $name]
  set level 0
  while { $level < $parting_level && [lindex $path $level] eq [lindex $paths 0 $level] } {
    incr level
  }
  set parting_level $level
}
set parting_pin ""
set parting_latency 0.0
if { $parting_level > 0 } {
  set parting_pin [lindex $paths 0 [expr { $parting_level - 1 }]]
  set parting_latency [expr { min([get_property [get_pins $parting_pin] arrival_max_rise], [get_property [get_pins $parting_pin] arrival_max_fall]) }]
}

# mean register arrival of the engines: the pins' mean arrival plus the
# engine's own mean latency behind its pin
set channel [open [need_file [setting TREE_ENGINE_LATENCY]]]
set line [gets $channel]
close $channel
if { ![regexp {^mean ([0-9.]+)} $line -> engine_latency] } {
  error "clock-tree: no mean latency in [setting TREE_ENGINE_LATENCY]"
}
set engine_mean [expr { [tcl::mathop::+ {*}[lmap pin $engine_pins { get_property $pin arrival_max_rise }]] / 4.0 + $engine_latency }]

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

set stream [open $result_file w]
puts $stream [format "corner %s" $corner]
puts $stream [format "tree_buffers %d" $buffers]
puts $stream [format "tree_gates %d" $gates]
puts $stream [format "tree_wire_um %.1f" $wire_um]
puts $stream [format "tree_sinks %d" [llength $sink_pins]]
puts $stream [format "sink_distance_um %.1f %s" $leaf_distance $leaf_where]
puts $stream [format "register_distance_um %.1f %s" $register_distance $register_where]
puts $stream [format "worst_register_slew_ns %.3f %s" $worst_slew $worst_slew_pin]
puts $stream [format "top_registers %d" [llength $top_arrivals]]
puts $stream [format "top_insertion_min_ns %.3f" $top_min]
puts $stream [format "top_insertion_mean_ns %.3f" $top_mean]
puts $stream [format "top_insertion_max_ns %.3f" $top_max]
puts $stream [format "top_skew_ns %.3f" [expr { $top_max - $top_min }]]
foreach pin $engine_pins {
  puts $stream [format "engine_pin_arrival_ns %.3f %s" [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
puts $stream [format "engine_shared_latency_ns %.3f %s" $shared_latency $shared_pin]
puts $stream [format "engine_path_depths %s" [lmap path $paths { llength $path }]]
puts $stream [format "engine_register_mean_ns %.3f" $engine_mean]
puts $stream [format "engine_minus_top_mean_ns %.3f" [expr { $engine_mean - $top_mean }]]
puts $stream [format "engine_top_parting_ns %.3f %s" $parting_latency $parting_pin]
close $stream
puts "clock-tree: $corner written to $result_file"
