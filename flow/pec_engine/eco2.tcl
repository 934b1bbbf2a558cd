# ------------------------------------------------------------------
# eco2.tcl  refill ECO on the thread-0 ECO's engine database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco procs.tcl]
source [file join [file dirname [info script]] .. eco signoff_rc.tcl]

set stage eco
set eco_label eco
set reports [stage_dir $stage]
file mkdir $reports
set ::clock_tree_built 1

set started [clock seconds]

# ------------------------------------------------------------------
# Start database and its wires
# ------------------------------------------------------------------

read_kit_libraries
read_db [eco_setting ECO_BASE_DB]
read_constraints
keep_swap_reserve

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

set spef_source [eco_setting ECO_SPEF_SOURCE]
set spefs [eco_setting ECO_SPEFS]
foreach { corner file } $spefs {
  if { ![file readable $file] } {
    error "eco: parasitics $file of the $corner corner are missing"
  }
}
if { $spef_source eq "flow" } {
  say "TRIAL: timing before the ECO reads the previous stage's own extraction ([lindex $spefs 1]), not sign-off's parasitics"
}
foreach { corner file } $spefs {
  read_spef -corner $corner $file
  say "parasitics of the $corner corner: $file"
}

# The paths of the thread-0 ECO that sign-off found slowest (+0.028 ns),
# from the response status through the new select to the keep
# candidate's thread bits. Its own new cells zigzag over 40 to 120 um
# between steps, and single-drive gates drive 20 to 37 fF.
set eco_mend_path {
  {u_request_slots.response_status_q[2]$_DFF_P_/CLK} {u_issue.keep_thread_q[0]$_DFF_PN0_/D}
  {u_request_slots.response_status_q[2]$_DFF_P_/CLK} {u_issue.keep_thread_q[1]$_DFF_PN0_/D}
  {u_request_slots.response_status_q[2]$_DFF_P_/CLK} {u_issue.keep_thread_q[2]$_DFF_PN0_/D}
}

proc mend_slack {} {
  set slack 1e30
  foreach { from to } $::eco_mend_path {
    set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
    foreach path $paths {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
  }
  return $slack
}

proc timing_figures {} {
  return [list \
    setup_slow [worst_slack -max -corner slow] \
    tns_slow   [total_negative_slack -max -corner slow] \
    hold_slow  [worst_slack -min -corner slow] \
    hold_fast  [worst_slack -min -corner fast] \
    swap       [swap_path_slack] \
    mend       [mend_slack]]
}

proc print_figures { label figures } {
  dict with figures {
    say [format "%-34s setup %+.3f ns (tns %.3f), hold slow %+.3f ns, hold fast %+.3f ns, swap path %+.3f ns, mended path %+.3f ns" \
           $label $setup_slow $tns_slow $hold_slow $hold_fast $swap $mend]
  }
}

set before [timing_figures]
print_figures "before, $spef_source parasitics:" $before

# ------------------------------------------------------------------
# Cells and connections as they stand
# ------------------------------------------------------------------

record_cells

# ------------------------------------------------------------------
# Mend of the previous ECO's slowest path
# ------------------------------------------------------------------

# The fillers give their sites back, and the router follows every edit
# from here on.
remove_fillers
set_routing_layers -signal $signal_layers
foreach { layers share } $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# The cells of the path from the start register to its end, in order,
# each with its output pin.
proc path_cells { from to } {
  set path [lindex [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      lappend cells [list [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] $pin]
    }
  }
  return [lrange $cells 1 end]
}

# Half the perimeter of the box around a net's pins, with one cell taken
# at another center.
proc net_span { net moved at } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $moved } {
      lassign $at x y
    } else {
      lassign [center [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc cell_span { inst at } {
  set span 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND CLOCK } } {
      set span [expr { $span + [net_span $net $inst $at] }]
    }
  }
  return $span
}

# the median of the other pins on a cell's signal nets
proc median_point { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lassign [center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr { [llength $xs] / 2 }]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# A larger drive of the same cell, if the kit has one.
proc next_size { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> base size] } {
    return ""
  }
  foreach bigger { 2 4 8 16 } {
    if { $bigger > $size && [[ord::get_db] findMaster $base$bigger] ne "NULL" } {
      return $base$bigger
    }
  }
  return ""
}

set eco_mend_min_gain 20.0
set eco_mend_max_slew 0.25

# Cells that the previous ECO added go to the median of their
# connections where that shortens their wires by more than the limit;
# a driver of the path whose output slew exceeds the limit takes the
# next size. Cells of the closed engine are resized, never moved.
set previous_added {}
set channel [open [eco_setting ECO_PREVIOUS_CHANGES]]
foreach line [split [read $channel] "\n"] {
  if { [lindex $line 0] eq "added" && [llength $line] > 2 } {
    lappend previous_added [lindex $line 1]
  }
}
close $channel

set mend_moved {}
set mend_resized {}
foreach { from to } $eco_mend_path {
  foreach entry [path_cells $from $to] {
    lassign $entry inst output
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if { [$inst isDoNotTouch] || [string match sg13g2_*df* $master] || $name in $mend_moved || $name in $mend_resized } {
      continue
    }
    if { $name in $previous_added } {
      set here [center $inst]
      set there [median_point $inst]
      set gain [expr { ([cell_span $inst $here] - [cell_span $inst $there]) / $dbu }]
      if { $gain > $eco_mend_min_gain } {
        touch_cell $inst
        lassign $there x y
        $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
        lappend mend_moved $name
        say [format "mend: %s (%s) moved %.1f um towards its connections, %.1f um less wire" \
               $name $master [expr { [manhattan $here $there] / $dbu }] $gain]
      }
    }
    set slew [get_property $output slew_max]
    set bigger [next_size $master]
    if { $slew > $eco_mend_max_slew && $bigger ne "" } {
      touch_cell $inst
      $inst swapMaster [$db findMaster $bigger]
      lappend mend_resized $name
      say [format "mend: %s %s -> %s, output slew %.3f ns" $name $master $bigger $slew]
    }
  }
}

say "mend: [llength $mend_moved] cells moved, [llength $mend_resized] resized"

# ------------------------------------------------------------------
# Netlist update
# ------------------------------------------------------------------

update_from_netlist [eco_setting ECO_SCAN_NETLIST] $mend_moved $mend_resized

set port_resized {}
# The refill request pins drive the loads of the hand-off cluster's
# budgets (up to 0.32 pF on fill_req_addr), which its port buffers pass
# with over 0.5 ns of slew. By the mend's slew limit each takes the next
# size, after the update, which rebuilds port buffers in their old size.
foreach port [get_ports {fill_req_valid fill_req_addr* fill_req_thread*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "eco: no driver on the net of [get_full_name $port]"
  }
  set inst   [$driver getInst]
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set slew   [get_property [get_pins $name/[[$driver getMTerm] getName]] slew_max]
  set bigger [next_size $master]
  if { $slew > $eco_mend_max_slew && $bigger ne "" } {
    # the flow keeps port buffers from repair; only the size changes here
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch_cell $inst
    $inst swapMaster [$db findMaster $bigger]
    $inst setDoNotTouch $kept
    lappend port_resized $name
    say [format "update: port buffer %s %s -> %s, output slew %.3f ns" $name $master $bigger $slew]
  }
}
say "update: [llength $port_resized] port buffers of the request sized up"

# ------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------

set scan_registers [swap_new_registers $new_registers]
place_cells
set clock_sinks {}
foreach name $added {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst findITerm CLK] ne "NULL" } {
    lappend clock_sinks $inst
  }
}
set clock_buffers [place_new_clock_pins $clock_sinks $cts_cluster_size]
place_cells

set chain_starts {}
for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  lappend chain_starts [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
}
# The refill port registers stand at the pins, far from the chains that
# balance takes them to: a hop of over 100 um gets a buffer at its start.
set ::eco_scan_buffer_um 100
set ::scan_hop_buffers {}
stitch_registers $scan_registers $chain_starts
if { [llength $::scan_hop_buffers] > 0 } {
  say "scan: [llength $::scan_hop_buffers] buffers on long hops"
  place_cells
}
set chain_lengths [lmap chain [trace_chains $chain_starts] { llength $chain }]
say "scan: chain lengths [join $chain_lengths { }]"

global_connect

# ------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------

# The wires of the touched nets go, and the end of the session routes
# them again.
say "routing: [destroy_touched_wires] wires taken up, [dict size $touched] nets touched"
global_route -end_incremental

estimate_parasitics -global_routing
set edited [timing_figures]
print_figures "after the edits, global routes:" $edited

# ------------------------------------------------------------------
# Timing repair on the new logic
# ------------------------------------------------------------------

# The tool layer's repair settings, as at the top: area priced low and
# ends within reach repaired, since the repair touches only new logic and
# the old gates of failing paths.
set hook [tool_options PNR_ECO_REPAIR]
if { $hook eq "" } {
  error "eco: the tool layer names no repair settings (PNR_ECO_REPAIR)"
}
source $hook
eco_repair_settings

global_route -start_incremental
hold_old_cells 1
lock_old_cells 1
# As in the first ECO, the new logic is repaired with 0.25 ns more setup
# margin, the step from the stage's extraction to sign-off's.
repair_timing -setup -setup_margin [expr { $setup_margin + 0.25 }]
repair_timing -hold  -hold_margin  $hold_margin
repair_design
# Sign-off read the refill request's paths from fill_req_ready 0.02 to
# 0.04 ns slower than the stage's extraction, so the old gates of paths
# within 0.1 ns of missing may be sized.
set released [release_failing_paths 0.1]
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -setup_margin [expr { $setup_margin + 0.25 }]
repair_timing -hold  -hold_margin  $hold_margin
lock_old_cells 0
hold_old_cells 0
set resized_old [take_resized_cells $released]
say "repair: [llength $resized_old] old cells sized in place: [join $resized_old { }]"

set repair_cells {}
take_new_cells
say "repair: [llength $repair_cells] cells added"
place_cells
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
set diodes [repair_antennas $diode_master -ratio_margin $antenna_margin]
take_new_cells
place_cells
destroy_touched_wires
global_route -end_incremental

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------

# Up to four rounds repair on the extracted wires at sign-off's corner
# scales: new logic, its nets and the old gates of paths that miss, the
# rest held, then the touched nets are routed again. On release 1.1's
# ECO'd engine these wires read sign-off's 100 worst setup endpoints no
# more optimistic than sign-off (make eco-rc-table, record X4), so the
# rounds keep only the 0.10 ns wanted at sign-off.
set extraction_setup_margin 0.10
for { set round 1 } { $round <= 4 } { incr round } {
  detailed_route -output_drc [file join $reports drc.rpt] -verbose 1
  read_signoff_rc_parasitics $stage $extraction_rules
  set extracted [timing_figures]
  print_figures "round $round, extracted:" $extracted
  if { [dict get $extracted setup_slow] >= $extraction_setup_margin && [dict get $extracted hold_fast] >= 0 } {
    break
  }
  global_route -start_incremental
  hold_old_cells 1
  lock_old_cells 1
  set released [release_failing_paths $extraction_setup_margin]
  repair_timing -setup -skip_cell_moves -setup_margin $extraction_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  lock_old_cells 0
  hold_old_cells 0
  set resized_old [concat $resized_old [take_resized_cells $released]]
  say "round $round: [llength [take_new_cells]] cells added, [llength $resized_old] old cells sized in place in all"
  place_cells
  destroy_touched_wires
  global_route -end_incremental
}
detailed_route -output_drc [file join $reports drc.rpt] -verbose 1
check_antennas -verbose

filler_placement $filler_masters
global_connect
check_placement -verbose

if { [run_flow_checks $stage $supply_nets 1] > 0 } {
  error "eco: $::flow_faults faults, see FLOW FAULT lines"
}

save_stage $stage

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set counts [write_changes [file join $reports eco_changes.txt] [eco_setting ECO_BASE_DB] flow/pec_engine/eco2.tcl]

# ------------------------------------------------------------------
# Extracted timing, as the final stage reports it
# ------------------------------------------------------------------

read_signoff_rc_parasitics $stage $extraction_rules
write_stage_reports $stage
set after [timing_figures]
print_figures "before, $spef_source parasitics:" $before
print_figures "after, extracted:" $after

set channel [open [file join $reports timing_eco.txt] w]
puts $channel "# timing before and after the ECO; written by flow/pec_engine/eco2.tcl"
puts $channel "# before: start database on $spef_source parasitics; after: ECO database on its extraction at sign-off's corner scales"
foreach { label figures } [list before $before edits_groute $edited repair_groute $repaired after $after] {
  dict with figures {
    puts $channel [format "%-14s setup_slow %+.3f tns_slow %.3f hold_slow %+.3f hold_fast %+.3f swap %+.3f mend %+.3f" \
                     $label $setup_slow $tns_slow $hold_slow $hold_fast $swap $mend]
  }
}
puts $channel "swap_reserve $swap_reserve"
puts $channel "update_nets $update_nets"
puts $channel "update_added [llength $added]"
puts $channel "changes [join $counts { }]"
puts $channel "update_removed [llength $removed]"
puts $channel "mend_moved [join $mend_moved { }]"
puts $channel "mend_resized [join $mend_resized { }]"
puts $channel "port_resized [join $port_resized { }]"
puts $channel "chain_lengths $chain_lengths"
puts $channel "run_time_s [expr { [clock seconds] - $started }]"
close $channel
say "done in [expr { [clock seconds] - $started }] s"
