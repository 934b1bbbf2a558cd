# ------------------------------------------------------------------
# eco.tcl  refill ECO on the closed cluster's routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco procs.tcl]
source [file join [file dirname [info script]] .. eco signoff_rc.tcl]

# The ECO'd top is the hand-off database of its own build folder, which
# the views and checks read as the final stage.
set stage final
set eco_label cluster-eco
set reports [stage_dir $stage]
file mkdir $reports
set ::clock_tree_built 1

set started [clock seconds]

# ------------------------------------------------------------------
# Closed top and its wires
# ------------------------------------------------------------------

read_kit_libraries
read_db [eco_setting ECO_BASE_DB]
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

set spef_source [eco_setting ECO_SPEF_SOURCE]
set spefs [eco_setting ECO_SPEFS]
foreach { corner file } $spefs {
  if { ![file readable $file] } {
    error "cluster-eco: parasitics $file of the $corner corner are missing"
  }
}
if { $spef_source eq "flow" } {
  say "TRIAL: timing before the ECO reads the closed top's own extraction ([lindex $spefs 1]), not sign-off's parasitics"
}
foreach { corner file } $spefs {
  read_spef -corner $corner $file
  say "parasitics of the $corner corner: $file"
}

# setup at the slow corner in both modes and with scan_en held low,
# hold at both corners
proc timing_figures {} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
  set function [worst_slack -max -corner slow]
  unset_case_analysis [get_ports $::scan_enable_port]
  return [list \
    setup_slow [worst_slack -max -corner slow] \
    tns_slow   [total_negative_slack -max -corner slow] \
    function   $function \
    hold_slow  [worst_slack -min -corner slow] \
    hold_fast  [worst_slack -min -corner fast]]
}

proc print_figures { label figures } {
  dict with figures {
    say [format "%-34s setup %+.3f ns (tns %.3f), scan_en low %+.3f ns, hold slow %+.3f ns, hold fast %+.3f ns" \
           $label $setup_slow $tns_slow $function $hold_slow $hold_fast]
  }
}

set before [timing_figures]
print_figures "before, $spef_source parasitics:" $before

record_cells

# ------------------------------------------------------------------
# Netlist update
# ------------------------------------------------------------------

# The fillers give their sites back, and the router follows every edit
# from here on.
remove_fillers
set_routing_layers -signal $signal_layers
foreach { layers share } $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# The closed top's port buffers are free cells, which the update would
# take out with the logic behind them; a new register on a leaf farther
# than the tree's own reach (64 um in the closed top) moves to a nearer
# leaf.
set eco_port_repeaters 1
set eco_clock_reach    60
update_from_netlist [eco_setting ECO_SCAN_NETLIST] {} {}

# ------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------

# New cells that land in the spine's middle region join it, as in the
# flow's stages; the old cells are locked around them.
proc place_cluster_cells {} {
  lock_old_cells 1
  join_middle_region
  detailed_placement
  lock_old_cells 0
}

set scan_registers [swap_new_registers $new_registers]
place_new_at_median $added 8
place_cluster_cells
set clock_sinks {}
foreach name $added {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst findITerm CLK] ne "NULL" } {
    lappend clock_sinks $inst
  }
}
set clock_buffers [place_new_clock_pins $clock_sinks $cts_cluster_size]
place_cluster_cells

# The update hangs a new clock gate on a leaf, so its registers see the
# gate and a buffer more than the leaf's own registers do: 0.86 ns past
# the mean of the port registers at sign-off's slow corner, where 0.5 ns
# is allowed. Each new gate moves to the tree net, of the same polarity
# and with room, whose arrival is earlier by that much, the nearest one
# winning on a tie of 5 ps for each 10 um.
proc mean_arrival { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc gated_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater [[$inst getMaster] getName]] } {
      lappend pins {*}[gated_clock_pins [[driver_of_inst $inst] getNet]]
    } else {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc retap_new_gates { names limit } {
  set block [ord::get_db_block]
  set top_clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![[[$block findInst [get_full_name $cell]] getMaster] isBlock] } {
      lappend top_clock_pins $pin
    }
  }
  set top_mean [mean_arrival $top_clock_pins]
  foreach name $names {
    set gate [$block findInst $name]
    if { $gate eq "NULL" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]] } {
      continue
    }
    set sinks [gated_clock_pins [[$gate findITerm GCLK] getNet]]
    if { [llength $sinks] == 0 } {
      continue
    }
    set late [expr { [mean_arrival $sinks] - $top_mean }]
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    set target [expr { [get_property [get_pins $name/CLK] arrival_max_rise] - $late }]
    # root of the tree and the gate's polarity on it
    set net $leaf
    set parity 0
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set parity [expr { ($parity + [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]) % 2 }]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set here [center $gate]
    set best ""
    foreach entry [tree_nets $net 0] {
      lassign $entry candidate candidate_parity
      if { $candidate_parity != $parity || [sink_count $candidate] >= $limit } {
        continue
      }
      set driver [driver_of $candidate]
      if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]
           || [string match engine_clock_* [[$driver getInst] getName]] || [string match u_engine_*_clock_* [[$driver getInst] getName]] } {
        continue
      }
      set reaches_block 0
      foreach iterm [$candidate getITerms] {
        if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
          set reaches_block 1
        }
      }
      if { $reaches_block } {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set distance [expr { [manhattan $here [center [$driver getInst]]] / $::dbu }]
      set cost [expr { abs($arrival - $target) + 0.0005 * $distance }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $candidate $arrival $distance]
      }
    }
    if { $best eq "" } {
      error "cluster-eco: no tree net with room for the clock gate $name"
    }
    lassign $best cost candidate arrival distance
    if { $candidate ne $leaf } {
      touch $leaf
      $clock_pin disconnect
      $clock_pin connect $candidate
      touch $candidate
    }
    say [format "clock: gate %s, %d sinks %.3f ns after the top's mean, from %s to %s (driver at %.3f ns, aim %.3f ns, %.1f um away)" \
           $name [llength $sinks] $late [$leaf getName] [$candidate getName] $arrival $target $distance]
  }
}

# A new register that was moved to the nearest leaf with room may find
# that leaf early: one that feeds clock gates, whose branches the tree
# delays. Sign-off allows port registers 0.5 ns about their mean, and a
# run put the decoder's skid_valid 0.502 ns early (record X3). A new
# register more than 0.25 ns off the top's mean moves to the register
# leaf of its polarity with room whose arrival lies nearest the mean,
# the nearest one winning on a tie of 5 ps for each 10 um. Only
# registers on port paths move, since sign-off's window holds only them;
# a move across the die loads the others with a long clock wire (a run
# moved one 1.09 mm, and sign-off read 187 ps of slew at its clock pin at
# the typical corner).
proc on_port_path { name } {
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    if { [get_ports -quiet [get_full_name $pin]] ne "" } {
      return 1
    }
  }
  foreach pin [get_fanout -from [get_pins $name/Q] -endpoints_only -flat] {
    if { [get_ports -quiet [get_full_name $pin]] ne "" } {
      return 1
    }
  }
  return 0
}

proc retap_new_registers { names limit } {
  set block [ord::get_db_block]
  set top_clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![[[$block findInst [get_full_name $cell]] getMaster] isBlock] } {
      lappend top_clock_pins $pin
    }
  }
  set top_mean [mean_arrival $top_clock_pins]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if { abs($arrival - $top_mean) <= 0.25 } {
      continue
    }
    if { ![on_port_path $name] } {
      say [format "clock: register %s, %+.3f ns from the top's mean, stays on its leaf, no port path" \
             $name [expr { $arrival - $top_mean }]]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver [driver_of $leaf]
    set wire [expr { $arrival - [get_property [get_pins [[$leaf_driver getInst] getName]/[[$leaf_driver getMTerm] getName]] arrival_max_rise] }]
    set net $leaf
    set parity 0
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set parity [expr { ($parity + [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]) % 2 }]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    # registers behind a clock gate follow the gate, which retap_new_gates
    # placed
    if { $driver ne "NULL" } {
      continue
    }
    set here [center $inst]
    set best ""
    foreach entry [tree_nets $net 0] {
      lassign $entry candidate candidate_parity
      if { $candidate_parity != $parity || $candidate eq $leaf || [sink_count $candidate] >= $limit || ![register_leaf $candidate] } {
        continue
      }
      set driver [driver_of $candidate]
      if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set candidate_arrival [expr { [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] + $wire }]
      set distance [expr { [manhattan $here [center [$driver getInst]]] / $::dbu }]
      set cost [expr { abs($candidate_arrival - $top_mean) + 0.0005 * $distance }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $candidate $candidate_arrival $distance]
      }
    }
    if { $best eq "" } {
      error "cluster-eco: no register leaf with room for $name"
    }
    lassign $best cost candidate candidate_arrival distance
    touch $leaf
    $clock_pin disconnect
    $clock_pin connect $candidate
    touch $candidate
    say [format "clock: register %s, %+.3f ns from the top's mean, from %s to %s (about %+.3f ns, %.1f um away)" \
           $name [expr { $arrival - $top_mean }] [$leaf getName] [$candidate getName] [expr { $candidate_arrival - $top_mean }] $distance]
  }
}

estimate_parasitics -placement
retap_new_gates $added $cts_cluster_size
estimate_parasitics -placement
retap_new_registers $added $cts_cluster_size
place_cluster_cells

# The top's chains run through the engines; its own flops follow the
# last engine's scan outputs.
set chain_starts {}
set last_engine [$block findInst $scan_last_engine]
for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  lappend chain_starts [[$last_engine findITerm "$scan_out_port\[$chain\]"] getNet]
}
stitch_registers $scan_registers $chain_starts
set chain_lengths [lmap chain [trace_chains $chain_starts] { llength $chain }]
say "scan: top segment lengths [join $chain_lengths { }]"

global_connect

# ------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------

say "routing: [destroy_touched_wires] wires taken up, [dict size $touched] nets touched"
global_route -end_incremental

estimate_parasitics -global_routing
set edited [timing_figures]
print_figures "after the edits, global routes:" $edited

# ------------------------------------------------------------------
# Timing repair on the new logic
# ------------------------------------------------------------------

# As in the flow's global route stage: functional paths first with
# scan_en held low and their own margin, then both modes, then hold.
set hook [tool_options PNR_ECO_REPAIR]
if { $hook eq "" } {
  error "cluster-eco: the tool layer names no repair settings (PNR_ECO_REPAIR)"
}
source $hook
eco_repair_settings

# Sign-off's slow corner takes 1.12 times the nominal capacitance, so
# the ECO keeps 15 % of the slew and capacitance limits in hand (the
# first run left one register output at 300.7 fF for 300).
set eco_electrical_margin 15

# Slews on the nets that the ECO may change are held to 0.75 ns, a tenth
# of the period. Sign-off's parasitics read the top's paths up to 0.35 ns
# slower than the stage's extraction, and one path that missed there ran
# through an old sg13g2_nand4_1, which has no larger size, on a net to new
# loads 200 um away at 1.25 ns of slew (record X3).
set_max_transition 0.75 [current_design]

global_route -start_incremental
hold_old_cells 1
lock_old_cells 1
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $function_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
set released [release_failing_paths $setup_margin]
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
lock_old_cells 0
hold_old_cells 0
set resized_old [take_resized_cells $released]
say "repair: [llength $resized_old] old cells sized in place: [join $resized_old { }]"

set repair_cells {}
take_new_cells
say "repair: [llength $repair_cells] cells added"
place_cluster_cells
destroy_touched_wires
global_route -end_incremental

estimate_parasitics -global_routing
set repaired [timing_figures]
print_figures "after repair, global routes:" $repaired

# ------------------------------------------------------------------
# Detailed route, antennas, fill
# ------------------------------------------------------------------

detailed_route -output_drc [file join $reports drc.rpt] -verbose 1

global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
take_new_cells
place_cluster_cells
destroy_touched_wires
global_route -end_incremental

# New wires beside an old net add to its capacitance: a run read an old
# net of a sg13g2_buf_1 at 180 fF in the closed top and 301 fF after the
# ECO, where 300 fF is allowed (record X3). An old net whose single-drive
# driver (0.3 pF allowed) carries more than that limit less the
# electrical margin on the extracted wires is let go with its driver, so
# that the repair may size the driver in place or buffer the net.
proc loaded_old_nets { margin names } {
  set block [ord::get_db_block]
  set limit [expr { 0.3 * (1.0 - $margin / 100.0) }]
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ni { SIGNAL } || [get_property [get_nets $name] capacitance] <= $limit } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_*_1 [[$inst getMaster] getName]] || ![dict exists $::original [$inst getName]] } {
      continue
    }
    lappend found [list $net $inst]
  }
  return $found
}

proc release_loaded_nets { margin } {
  set limit [expr { 0.3 * (1.0 - $margin / 100.0) }]
  set released {}
  foreach pair [loaded_old_nets $margin $::held_nets] {
    lassign $pair net inst
    $net setDoNotTouch 0
    touch $net
    if { [lsearch -exact $::held $inst] >= 0 } {
      $inst setDoNotTouch 0
      if { ![$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED" } {
        $inst setPlacementStatus PLACED
      }
    }
    lappend released [$inst getName]
  }
  say "repair: [llength $released] old single-drive cells on nets over [format %.3f $limit] pF may be sized"
  return $released
}

# The rounds time each corner on the stage's extraction at sign-off's
# scales. On release 1.1's ECO'd top that read sign-off's 100 worst
# setup endpoints at most 0.032 ns optimistic (make eco-rc-table, record
# X4), so the rounds repair until 0.14 ns: 0.04 ns for that step and
# 0.10 ns kept at sign-off.
set extraction_setup_margin 0.14

# ------------------------------------------------------------------
# Spare hold delays
# ------------------------------------------------------------------

# The closed top's hold repair put delay cells on the nets into the
# banks' address pins, which every source of the address shares, the
# engines' refill requests among them. With the top's clock skew fixed
# they hold far more than hold needs (A_ADDR[0] of bank 2 read +0.708 ns
# of hold at the fast corner with 1.41 ns of delay cells at the slow
# one, record X4). A delay cell on a path within 1 ns of missing setup
# goes where every hold path through it keeps 0.15 ns at both corners
# without its delay: the repair's hold margin and 0.05 ns for the new
# wires. Cells are taken worst setup first, with timing updated after
# each.
proc remove_spare_hold_delays { setup_limit keep } {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    # port cells stay, held as the flow holds them
    if { ![string match sg13g2_dlygate* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if { $slack ne "" && abs($slack) < 1e6 && $slack < $setup_limit } {
      lappend candidates [list $slack [$inst getName]]
    }
  }
  set removed {}
  foreach entry [lsort -real -index 0 $candidates] {
    set name [lindex $entry 1]
    set spare 1
    foreach corner { fast slow } {
      set paths [find_timing_paths -through [get_pins $name/X] -path_delay min -corner $corner]
      if { [llength $paths] == 0 } {
        set spare 0
        break
      }
      set path [lindex $paths 0]
      set arrivals {}
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if { ![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/X] } {
        set spare 0
        break
      }
      set delay [expr { [dict get $arrivals $name/X] - [dict get $arrivals $name/A] }]
      if { [get_property $path slack] - $delay < $keep } {
        set spare 0
        break
      }
    }
    if { !$spare } {
      continue
    }
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { [llength [$output getBTerms]] > 0 } {
      continue
    }
    touch $input
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$load findITerm $pin] connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend removed $name
  }
  return $removed
}

# ------------------------------------------------------------------
# Clock leaves that took new registers
# ------------------------------------------------------------------

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner, about 0.23 ns at the slow one. A leaf that the stage hung new
# registers on, some of them 90 um from its buffer, read 237 ps at the
# typical corner in one run. Each such leaf whose slowest sink passes
# 0.20 ns at the slow corner on the extracted wires takes the next size of
# its buffer.
proc size_loaded_clock_leaves { limit apply } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set sized {}
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set bigger ""
    if { [is_repeater $master] && [regexp {^(.*_)([0-9]+)$} $master -> base size] } {
      foreach drive { 2 4 8 16 } {
        if { $bigger eq "" && $drive > $size && [$db findMaster $base$drive] ne "NULL" } {
          set bigger $base$drive
        }
      }
    }
    if { $bigger eq "" } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst > $limit && !$apply } {
      lappend sized [$inst getName]
    } elseif { $worst > $limit } {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      touch_cell $inst
      $inst swapMaster [$db findMaster $bigger]
      $inst setDoNotTouch $kept
      lappend sized [$inst getName]
      say [format "clock: leaf %s, slowest sink %.3f ns, its buffer %s %s -> %s" $name $worst [$inst getName] $master $bigger]
    }
  }
  return $sized
}
set clock_sized {}

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------

# Global routes read the top's new paths from the engines to the banks
# 0.3 to 0.4 ns faster than the extraction, which the flow's own margin
# covers only where the repair has room. Up to six rounds repair on the
# extracted wires of the routed top, as an ECO round on a routed block
# does: new logic, its nets and the old gates on paths that miss, the
# rest held, then the touched nets are routed again.
for { set round 1 } { $round <= 6 } { incr round } {
  detailed_route -output_drc [file join $reports drc.rpt] -verbose 1
  read_signoff_rc_parasitics $stage $extraction_rules
  set extracted [timing_figures]
  print_figures "round $round, extracted:" $extracted
  set loaded [llength [loaded_old_nets $eco_electrical_margin [lmap net [[ord::get_db_block] getNets] { $net getName }]]]
  say "round $round: $loaded nets of old single-drive cells over their limit less the margin"
  set slow_leaves [llength [size_loaded_clock_leaves 0.20 0]]
  say "round $round: $slow_leaves clock leaves with new registers over 0.20 ns of slew"
  if { $round > 1 && [dict get $extracted setup_slow] >= $extraction_setup_margin && [dict get $extracted hold_fast] >= 0
       && $loaded == 0 && $slow_leaves == 0 } {
    break
  }
  global_route -start_incremental
  if { $round == 1 } {
    set spare_delays [remove_spare_hold_delays 1.0 [expr { $hold_margin + 0.05 }]]
    say "round 1: [llength $spare_delays] spare hold delay cells taken out: [join $spare_delays { }]"
  }
  lappend clock_sized {*}[size_loaded_clock_leaves 0.20 1]
  hold_old_cells 1
  lock_old_cells 1
  set released [release_failing_paths $extraction_setup_margin]
  lappend released {*}[release_loaded_nets $eco_electrical_margin]
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  # Hold delay cells that the closed top put before the banks' address
  # pins may go where a path now misses setup; the hold repair after it
  # puts back what hold needs.
  repair_timing -setup -skip_cell_moves -setup_margin $extraction_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  lock_old_cells 0
  hold_old_cells 0
  set resized_old [concat $resized_old [take_resized_cells $released]]
  say "round $round: [llength [take_new_cells]] cells added, [llength $resized_old] old cells sized in place in all"
  place_cluster_cells
  destroy_touched_wires
  global_route -end_incremental
}

# Plain fill goes in ahead of the last route, as in the flow's route
# stage, and the router keeps clear of it.
filler_placement $filler_masters
global_connect
detailed_route -output_drc [file join $reports drc.rpt] -verbose 1

# A call that ends with violations is followed by up to two more, each
# of which goes on from the wires the last one left.
for { set round 0 } { $round < 2 && [file size [file join $reports drc.rpt]] > 0 } { incr round } {
  detailed_route -output_drc [file join $reports drc.rpt] -verbose 1
}

# The router's antenna cure fills the gaps beside its new diodes with
# decap cells, which break rule M1.b; plain fill takes their place.
set decaps 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
filler_placement $filler_masters
global_connect
say "fill: $decaps decap cells of the antenna cure replaced by fill"

check_placement -verbose
check_antennas -verbose

if { [run_cluster_checks $stage] > 0 } {
  error "cluster-eco: $::flow_faults faults, see FLOW FAULT lines"
}

save_stage $stage

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set counts [write_changes [file join $reports eco_changes.txt] [eco_setting ECO_BASE_DB] flow/pec_cluster/eco.tcl]

# ------------------------------------------------------------------
# Extracted timing, as the final stage reports it
# ------------------------------------------------------------------

read_signoff_rc_parasitics $stage $extraction_rules
write_cluster_reports $stage
set after [timing_figures]
print_figures "before, $spef_source parasitics:" $before
print_figures "after, extracted:" $after

set channel [open [file join $reports timing_eco.txt] w]
puts $channel "# timing before and after the ECO; written by flow/pec_cluster/eco.tcl"
puts $channel "# before: closed top on $spef_source parasitics; after: ECO'd top on its extraction at sign-off's corner scales"
foreach { label figures } [list before $before edits_groute $edited repair_groute $repaired after $after] {
  dict with figures {
    puts $channel [format "%-14s setup_slow %+.3f tns_slow %.3f function %+.3f hold_slow %+.3f hold_fast %+.3f" \
                     $label $setup_slow $tns_slow $function $hold_slow $hold_fast]
  }
}
puts $channel "update_nets $update_nets"
puts $channel "update_added [llength $added]"
puts $channel "update_removed [llength $removed]"
puts $channel "spare_hold_delays [llength $spare_delays] [join $spare_delays { }]"
puts $channel "clock_leaves_sized [llength $clock_sized] [join $clock_sized { }]"
puts $channel "changes [join $counts { }]"
puts $channel "segment_lengths $chain_lengths"
puts $channel "run_time_s [expr { [clock seconds] - $started }]"
close $channel
say "done in [expr { [clock seconds] - $started }] s"
