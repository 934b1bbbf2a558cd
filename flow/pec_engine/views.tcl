# ------------------------------------------------------------------
# views.tcl  engine abstract and timing view of one corner
# ------------------------------------------------------------------

# One session writes one corner's Liberty view. With several corners
# loaded, every view would take the slow corner's clock-to-output and
# hide hold misses at the top. The abstract is written by the session
# of the slow corner.

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]

set design     pec_engine
set corner     [kit_files VIEW_CORNER]
set stage      [kit_files VIEW_STAGE]
set views_dir  [kit_files VIEW_DIR]
file mkdir $views_dir

# ------------------------------------------------------------------
# Database and corner
# ------------------------------------------------------------------

read_kit_lefs
foreach lib [kit_files VIEW_LIBS] {
  read_liberty $lib
}
read_db [file join $::env(FLOW_BUILD) $stage $design.odb]

# TIMING_VIEW drops the port drivers from the constraints, since the
# driving cell's delay would be counted into every arc of the view.
# From the clock tree on, clocks are propagated, so that the view holds
# the engine's clock latency behind its root gate; the top's tree is
# balanced against it. A view of an ideal clock would hold pulse-width
# checks on clk that no tree can meet.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [kit_files VIEW_CLOCK_TREE]
foreach sdc [kit_files FLOW_SDC] {
  read_sdc $sdc
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source [kit_files FLOW_RC]

# Wires of a routed stage are extracted; before routing they are estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni { POWER GROUND } && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# Every arc of the view holds the engine's own wires (record V1: without
# them the views held none). Once the engine has been signed off, the
# wires are sign-off's extraction of this corner (VIEW_SPEF), which the
# top's sign-off and the flat timing read as well; the flow's own
# extraction read the engine's clock and outputs 40 to 70 ps earlier
# (record V2). Before that, the flow's extraction goes to the timer.
set spef [expr { [info exists ::env(VIEW_SPEF)] ? [string trim $::env(VIEW_SPEF)] : "" }]
if { $routed && $spef ne "" } {
  if { ![file readable $spef] } {
    error "views: parasitics $spef are missing"
  }
  read_spef $spef
  puts "views: wires from sign-off's parasitics $spef"
} elseif { $routed } {
  restore_cut_resistance
  extract_parasitics -ext_model_file [kit_files VIEW_RCX] -for_timing
  puts "views: wires from the flow's extraction"
} else {
  estimate_parasitics -placement
  puts "views: wires estimated from placement"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The mean clock arrival of the engine's registers behind its clock pin, at
# this corner, which the top's tree is balanced to (the view holds only the
# earliest and the latest as clock tree paths).
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if { [llength $arrivals] == 0 } {
  error "views: no register clock pin to measure the clock latency at"
}
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set channel [open [file join $views_dir ${design}_$corner.latency] w]
puts $channel [format "mean %.4f min %.4f max %.4f registers %d" $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $channel
puts [format "views: mean register clock latency %.3f ns over %d registers" $mean [llength $arrivals]]

write_timing_model -library_name ${design}_$corner -cell_name $design \
                   [file join $views_dir ${design}_$corner.lib]

# Metal1 to Metal5 and TopMetal1 are closed over the whole outline, so
# the top routes around the engine, whatever the engine has routed yet.
if { [info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) } {
  set abstract [file join $views_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  # An input's gate area names the layer on which the engine's own wire
  # first reaches the gate. Sign-off's antenna check ignores that layer
  # and takes the gate as joined to the top's wires on every layer, so
  # the layer is dropped here and the top's router protects such pins
  # to the same rule.
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  set dropped [regsub -all {(ANTENNAGATEAREA\s+[0-9.eE+-]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text]
  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  puts "views: layer dropped from $dropped gate areas of the abstract"

  # Every input of a routed engine has a diode at its pin (place.tcl), and
  # the abstract must say so, or the top's checks see bare gates.
  if { $routed } {
    set bare {}
    set pin ""
    foreach line [split $text "\n"] {
      if { [regexp {^  PIN (\S+)} $line -> name] } {
        set pin $name
        set input 0
        set diffusion 0
      } elseif { $pin ne "" && [string match "*DIRECTION INPUT*" $line] } {
        set input 1
      } elseif { $pin ne "" && [string match "*ANTENNADIFFAREA*" $line] } {
        set diffusion 1
      } elseif { $pin ne "" && $line eq "  END $pin" } {
        if { $input && !$diffusion } {
          lappend bare $pin
        }
        set pin ""
      }
    }
    if { [llength $bare] > 0 } {
      error "views: [llength $bare] inputs without diffusion area in the abstract: [lrange $bare 0 9]"
    }
    puts "views: every input of the abstract has a diffusion area"
  }
}
