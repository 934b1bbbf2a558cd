# ------------------------------------------------------------------
# cts.tcl  cluster clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The engines' clock pins carry their latency as clock tree paths in
# their views, and the tree is balanced with it: the engine pins are
# tapped early, the spine registers late. Options of the tree builder
# beyond OpenROAD's come from the tool layer.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
                     -sink_clustering_max_diameter $cts_cluster_diameter \
                     {*}[tool_options PNR_CLUSTER_CTS_OPTIONS]

# A gated net that drives a few sinks straight from its gate gets one
# buffer, since sign-off takes such a clock as no tree.
set mended 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
      if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set buffered 1
      }
    }
  }
  if { !$buffered && $sinks > 0 && $sinks <= $small_clock_sinks } {
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer_master \
                  -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    incr mended
  }
}
puts "clock tree: $mended small gated nets buffered"

# A tree cell of the smallest drive in front of a clock gate makes the
# gate's input slow and the gate's own delay long: the read registers of
# one bank arrived 0.54 ns after the top's mean, past sign-off's 0.5 ns at
# the ports, behind an sg13g2_buf_1 (0.41 ns) and its gate (0.51 ns). Such
# cells take the size of the tree's buffer.
proc strengthen_gate_drivers { buffer_master } {
  set block  [ord::get_db_block]
  set strong [[ord::get_db] findMaster $buffer_master]
  set sized  0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { ![$iterm isOutputSignal] || ![string match clkbuf_* [$driver getName]] } {
        continue
      }
      if { [[$driver getMaster] getName] eq "sg13g2_buf_1" } {
        $driver swapMaster $strong
        incr sized
      }
    }
  }
  puts "clock tree: $sized drivers of clock gates sized up to $buffer_master"
}
strengthen_gate_drivers $clock_buffer_master

# The builder places its cells clear of the placement regions, where most
# of the spine's registers stand, so that some leaves drive their
# registers from 300 to 600 um away; a few clock pins then saw 155 ps of
# slew at the typical corner, where sign-off allows 150. A leaf whose
# registers see more than leaf_slew_limit at the slow corner (about two
# thirds of it at the typical corner) takes the next drive, until they
# see less or it has the largest.
proc size_slow_leaves { limit } {
  set block  [ord::get_db_block]
  set sized  0
  set worst_after 0.0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" } {
      continue
    }
    while { 1 } {
      estimate_parasitics -placement
      set worst 0.0
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst } {
          set worst [expr { max($worst, [get_property [get_pins [$iterm getName]] slew_max]) }]
        }
      }
      set master [[$inst getMaster] getName]
      if { $worst <= $limit || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind drive] || $drive >= 16 } {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster ${kind}_[expr { $drive * 2 }]]
      incr sized
    }
    set worst_after [expr { max($worst_after, $worst) }]
  }
  puts [format "clock tree: %d size steps on slow leaves, worst register slew %.3f ns (slow)" $sized $worst_after]
}
size_slow_leaves $leaf_slew_limit

# ------------------------------------------------------------------
# Engines balanced to their registers' mean latency
# ------------------------------------------------------------------

# The tree builder balances an engine's clock pin to the latest clock
# tree path of its view, so that the engine's registers arrive earlier
# on the mean than the spine's (record V1: 0.2 to 0.3 ns at the slow
# corner, against which flat hold at the configuration ports fell). Each
# engine's clock pin is delayed by clock buffers beside it until the
# mean arrival of its registers (the pin's arrival plus the engine's own
# mean latency, which its view session measures) lies within half a
# buffer's delay of the mean arrival of the top's registers. Timed at the
# slow corner with placement estimates.
proc mean_top_arrival {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [string match u_engine_* [get_full_name $pin]] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc balance_engine_clocks { latency_file buffer_master } {
  set channel [open $latency_file]
  set line [gets $channel]
  close $channel
  if { ![regexp {^mean ([0-9.]+)} $line -> engine_mean] } {
    error "clock balance: no mean latency in $latency_file"
  }
  set block [ord::get_db_block]
  set added 0
  set engines {}
  foreach cell [get_cells -filter "ref_name == $::engine_master"] {
    lappend engines [get_full_name $cell]
  }
  foreach inst [lsort $engines] {
    set pin  [get_pins $inst/clk]
    set step 0.0
    for { set round 1 } { $round <= 8 } { incr round } {
      estimate_parasitics -placement
      set top   [mean_top_arrival]
      set early [expr { $top - ([get_property $pin arrival_max_rise] + $engine_mean) }]
      if { $round == 1 } {
        set before $early
      }
      if { $early <= 0.0 || ($step > 0.0 && $early < $step / 2) || ($step == 0.0 && $early < 0.05) } {
        break
      }
      set box [[[$block findInst $inst] findITerm clk] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
      set arrival [get_property $pin arrival_max_rise]
      insert_buffer -load_pins $pin -buffer_cell $buffer_master -location [list $x $y] \
                    -buffer_name ${inst}_clock_delay -net_name ${inst}_clock_delay
      incr added
      estimate_parasitics -placement
      set step [expr { [get_property $pin arrival_max_rise] - $arrival }]
    }
    puts [format "clock balance: %s registers %.3f ns before the top's mean, %.3f ns after %d rounds" \
          $inst $before $early [expr { $round - 1 }]]
  }
  puts "clock balance: $added buffers at the engines' clock pins"
}
balance_engine_clocks [kit_files FLOW_ENGINE_LATENCY] $clock_buffer_master

# Port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
global_connect

join_middle_region
detailed_placement
check_placement -verbose

save_stage cts

# ------------------------------------------------------------------
# Clocked timing
# ------------------------------------------------------------------

estimate_parasitics -placement
write_cluster_reports cts

if { [run_cluster_checks cts] > 0 } {
  file delete [file join [stage_dir cts] $design.odb]
  error "cts: $::flow_faults faults, see FLOW FAULT lines"
}
