# ------------------------------------------------------------------
# cts.tcl  cluster clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree builder keeps its cells off the placement regions, where most
# of the spine's registers stand, and then drove them from 300 to 600 um
# away (record K1). The regions are lifted while the tree is built, and
# every tree cell that stands inside one joins it when they are put back.
#
# The clock gates belong to the middle region, and their registers stand
# at the ports and the bank pins. The builder moves each gate beside its
# registers, and pulled back into its region a gate stood up to 750 um
# from them, which its size-1 output could not drive: the gated registers
# came 0.45 to 0.65 ns late (record K3). A gate that the builder took out
# of its region, and the buffer that such a gate drives alone, stay out.
proc lift_regions {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend lifted [list [$group getName] [$region getRegionType] \
                         [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  }
  foreach entry $lifted {
    set group [$block findGroup [lindex $entry 0]]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $lifted
}

# a clock gate, or the buffer that one drives alone
proc is_gate_cell { inst } {
  if { [string match *lgcp* [[$inst getMaster] getName]] } {
    return 1
  }
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    return 0
  }
  foreach iterm [[$input getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc restore_regions { lifted } {
  set block [ord::get_db_block]
  foreach entry $lifted {
    lassign $entry name type box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    lassign $box x0 y0 x1 y1
    set left_out 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      if { [is_gate_cell $inst] && ($x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1) } {
        incr left_out
        continue
      }
      $group addInst $inst
    }
    set joined 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        $group addInst $inst
        incr joined
      }
    }
    puts "clock tree: $name restored, $joined new cells joined, $left_out clock gate cells left beside their sinks"
  }
}

# A gated net that drives a few sinks straight from its gate gets one
# buffer, since sign-off takes such a clock as no tree. It goes in ahead
# of the tree, which then balances the buffer's delay with the rest.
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

# The engines' clock pins carry their latency as clock tree paths in
# their views; the builder taps them early and the spine registers late.
# Options of the tree builder beyond OpenROAD's come from the tool layer.
set lifted_regions [lift_regions]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
                     -sink_clustering_max_diameter $cts_cluster_diameter \
                     {*}[tool_options PNR_CLUSTER_CTS_OPTIONS]
restore_regions $lifted_regions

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

# A leaf whose registers see more than leaf_slew_limit at the slow
# corner (about two thirds of it at the typical corner, where sign-off
# allows 150 ps) takes the next drive, until they see less or it has the
# largest. With the tree inside the regions no leaf has needed it.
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
# Engine clock trunk
# ------------------------------------------------------------------

# The tree builder balances an engine's clock pin to the latest clock
# tree path of its view, so that the engine's registers arrive earlier
# on the mean than the spine's (record V1), and it parts the four engine
# pins after its second level. Every clock path between two engines
# then took the 5% derate on about 2 ns of latency that the ends do not
# share. The four pins are taken off the tree and fed by a trunk from
# the last tree cell that they share: one buffer and one branch buffer
# for each engine, at the middle of the four pins, which stand within
# 500 um of it. Delay buffers go in front of the trunk, where all four
# share them, until the engines' mean register arrival (the pin's
# arrival plus the engine's own mean latency, which its view session
# measures) lies within half a buffer's delay of the mean arrival of
# the top's registers plus engine_trunk_allowance. Timed at the slow
# corner with placement estimates.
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# tree cells from the root down to the pin
proc tree_cells_above { iterm } {
  set cells {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set cells [linsert $cells 0 [$driver getInst]]
    set iterm [clock_input [$driver getInst]]
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $cells
}

# A tree cell left without loads goes, and so on up the tree.
proc prune_from { net } {
  set removed 0
  while { $net ne "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst  [$driver getInst]
    set input [clock_input $inst]
    set above [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

proc place_cell { master_name name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The builder balances the top's registers against the engines with a
# chain of single cells after the two part, some of the smallest drive.
# Every register of the top shares the chain, but no engine does, and
# the chain's cells take at least the tree buffer's drive.
proc strengthen_top_chain { source_net } {
  set sized 0
  set net $source_net
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match engine_clock_* [$inst getName]] } {
        lappend loads $inst
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [lindex $loads 0]
    if { ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> kind drive] } {
      break
    }
    if { $drive < 4 } {
      $inst swapMaster [[ord::get_db] findMaster ${kind}_4]
      incr sized
    }
    set net [[cell_output $inst] getNet]
  }
  puts "clock tree: $sized cells of the top's shared chain sized up"
}

proc cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no output"
}

# how far the engines' mean register arrival lies before the aim
proc engine_early { pins engine_mean } {
  estimate_parasitics -placement
  set arrivals [lmap pin $pins { get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise }]
  set engine [expr { [tcl::mathop::+ {*}$arrivals] / 4.0 + $engine_mean }]
  return [expr { [mean_top_arrival] + $::engine_trunk_allowance - $engine }]
}

proc build_engine_trunk { latency_file trunk_master branch_master delay_master } {
  set channel [open $latency_file]
  set line [gets $channel]
  close $channel
  if { ![regexp {^mean ([0-9.]+)} $line -> engine_mean] } {
    error "engine trunk: no mean latency in $latency_file"
  }
  set block [ord::get_db_block]
  set pins {}
  foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $::engine_master"] { get_full_name $cell }]] {
    lappend pins [[$block findInst $inst] findITerm clk]
  }

  # last tree cell that the four pins share
  set paths [lmap pin $pins { tree_cells_above $pin }]
  set shared "NULL"
  for { set level 0 } { $level < [llength [lindex $paths 0]] } { incr level } {
    set cell [lindex $paths 0 $level]
    if { [llength [lsearch -all -exact [lmap path $paths { lindex $path $level }] $cell]] != 4 } {
      break
    }
    set shared $cell
  }
  if { $shared eq "NULL" } {
    error "engine trunk: the engine clock pins share no tree cell"
  }

  # The trunk's first cell inverts where the shared cell's output does.
  set inverted 0
  foreach cell [lindex $paths 0] {
    if { [string match sg13g2_inv_* [[$cell getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    if { $cell eq $shared } {
      break
    }
  }
  if { $inverted } {
    regsub {^sg13g2_buf_} $trunk_master sg13g2_inv_ trunk_master
  }
  set source_net [[lindex [lmap iterm [$shared getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0] getNet]

  # middle of the four pins
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]

  # pins off the tree
  set removed 0
  foreach pin $pins {
    set net [$pin getNet]
    $pin disconnect
    incr removed [prune_from $net]
  }

  # trunk and branches
  set trunk_net [clock_net engine_clock_root]
  set trunk [place_cell $trunk_master engine_clock_trunk $x $y]
  [$trunk findITerm A] connect $source_net
  [$trunk findITerm [expr { $inverted ? "Y" : "X" }]] connect $trunk_net
  foreach pin $pins {
    set engine [[$pin getInst] getName]
    set branch_net [clock_net ${engine}_clock_pin]
    set branch [place_cell $branch_master ${engine}_clock_branch $x $y]
    [$branch findITerm A] connect $trunk_net
    [$branch findITerm X] connect $branch_net
    $pin connect $branch_net
  }
  puts [format "engine trunk: %s fed from %s at %.1f %.1f um, %d tree cells removed" $trunk_master [$shared getName] \
        [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }] $removed]

  strengthen_top_chain $source_net

  # shared delay in front of the trunk
  set step 0.0
  set added 0
  for { set round 1 } { $round <= 12 } { incr round } {
    set early [engine_early $pins $engine_mean]
    if { $round == 1 } {
      set before $early
    }
    if { $early <= 0.0 || ($step > 0.0 && $early < $step / 2) || ($step == 0.0 && $early < 0.10) } {
      break
    }
    set trunk_input [get_pins engine_clock_trunk/A]
    set arrival [get_property $trunk_input arrival_max_rise]
    insert_buffer -load_pins $trunk_input -buffer_cell $delay_master \
                  -location [list [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]] \
                  -buffer_name engine_clock_delay -net_name engine_clock_delayed
    incr added
    estimate_parasitics -placement
    set step [expr { [get_property $trunk_input arrival_max_rise] - $arrival }]
  }

  # A whole buffer moves the engines by 0.13 to 0.19 ns. The last one
  # takes the drive that leaves them nearest the aim.
  if { $added > 0 } {
    set last [[net_driver [[[$block findInst engine_clock_trunk] findITerm A] getNet]] getInst]
    set best_master [[$last getMaster] getName]
    foreach master $::engine_delay_masters {
      $last swapMaster [[ord::get_db] findMaster $master]
      set trial [engine_early $pins $engine_mean]
      if { abs($trial) < abs($early) } {
        set early $trial
        set best_master $master
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best_master]
    set early [engine_early $pins $engine_mean]
  }
  puts [format "engine trunk: engine registers %.3f ns before the top's mean, %.3f ns after %d delay buffers" \
        $before $early $added]
  puts [format "engine trunk: pins at %s ns (slow)" \
        [lmap pin $pins { format %.3f [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise] }]]
}
build_engine_trunk [kit_files FLOW_ENGINE_LATENCY] $engine_trunk_master $engine_branch_master $clock_buffer_master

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
