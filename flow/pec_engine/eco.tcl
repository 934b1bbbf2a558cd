# ------------------------------------------------------------------
# eco.tcl  thread-0 priority ECO on the closed engine database
# ------------------------------------------------------------------
#
# Reads the closed engine database and the wires that sign-off
# extracted from it, copies the logic cones that the patched RTL
# changes into it (flow/pec_engine/eco_cones.py finds them), places the
# new cells near the pick logic with every other cell locked, stitches
# the new register into a scan chain, repairs timing on the new logic,
# routes the touched nets again and writes the stage's database, DEF,
# netlist, SPEF, reports and a list of changes into $FLOW_BUILD/eco.
#
# Environment, from flow/pec_engine/eco.mk:
#   ECO_BASE_DB      closed database (read only)
#   ECO_NETLIST      synthesized netlist of the patched RTL
#   ECO_SPEFS        "corner file" pairs of the closed engine's parasitics
#   ECO_SPEF_SOURCE  signoff, or flow when one file of the flow stands in
#   ECO_CONES        the cone script, ECO_PYTHON and ECO_ABC its programs

source [file join [file dirname [info script]] setup.tcl]

set stage eco
set reports [stage_dir $stage]
file mkdir $reports
set ::clock_tree_built 1

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "eco: $name is not set"
  }
  return [string trim $::env($name)]
}

proc say { text } {
  puts "eco: $text"
}

set started [clock seconds]

# ------------------------------------------------------------------
# Closed database and its wires
# ------------------------------------------------------------------

read_kit_libraries
read_db [setting ECO_BASE_DB]
read_constraints
keep_swap_reserve

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

# Timing of the closed engine on the given wires, one file a corner.
set spef_source [setting ECO_SPEF_SOURCE]
set spefs [setting ECO_SPEFS]
foreach { corner file } $spefs {
  if { ![file readable $file] } {
    error "eco: parasitics $file of the $corner corner are missing; run sign-off of the engine, or point ECO_PARASITICS at the flow's own SPEF for a trial"
  }
}
if { $spef_source eq "flow" } {
  say "TRIAL: timing before the ECO reads the flow's own extraction ([lindex $spefs 1]), not sign-off's parasitics"
}
foreach { corner file } $spefs {
  read_spef -corner $corner $file
  say "parasitics of the $corner corner: $file"
}

proc timing_figures {} {
  return [list \
    setup_slow [worst_slack -max -corner slow] \
    tns_slow   [total_negative_slack -max -corner slow] \
    hold_slow  [worst_slack -min -corner slow] \
    hold_fast  [worst_slack -min -corner fast] \
    swap       [swap_path_slack]]
}

proc print_figures { label figures } {
  dict with figures {
    say [format "%-34s setup %+.3f ns (tns %.3f), hold slow %+.3f ns, hold fast %+.3f ns, swap path %+.3f ns (reserve %.2f ns)" \
           $label $setup_slow $tns_slow $hold_slow $hold_fast $swap $::swap_reserve]
  }
}

set before [timing_figures]
print_figures "before, $spef_source parasitics:" $before

# ------------------------------------------------------------------
# Cells as they stand
# ------------------------------------------------------------------

# name -> master, location, orientation, status
set original [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill* $master] } {
    continue
  }
  dict set original [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Connections for the cone script: ports, cells with their centers,
# and the net on every signal pin.
proc dump_netlist { path } {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach term [$block getBTerms] {
    if { [$term getSigType] in { POWER GROUND } } {
      continue
    }
    set net [$term getNet]
    puts $out "B [$term getName] [$term getIoType] [expr { $net eq "NULL" ? "-" : [$net getName] }]"
  }
  # nets and cells that the flow holds as they are
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } {
      puts $out "N [$net getName]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    if { [$inst isDoNotTouch] } {
      puts $out "D [$inst getName]"
    }
    set box [$inst getBBox]
    puts $out "I [$inst getName] [$master getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      set net [$iterm getNet]
      puts $out "P [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "-" : [$net getName] }]"
    }
  }
  close $out
}

set work [file join $reports cones]
file mkdir $work
dump_netlist [file join $work routed.dump]

# ------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------

set lefs  [kit_files FLOW_LEFS]
set cell_lib [lindex [kit_files FLOW_SLOW_LIBS] 0]
set cone_command [list [setting ECO_PYTHON] [setting ECO_CONES] \
  --base [file join $work routed.dump] --new [setting ECO_NETLIST] \
  --liberty $cell_lib --lef {*}$lefs \
  --constant $scan_enable_port=0 --exclude-ports "$scan_out_port.*" \
  --anchor {*}[lmap pattern $pick_registers { string map { . \\. * .* } $pattern }] \
  --abc [setting ECO_ABC] --work $work --patterns [file join $work patterns.json] \
  --edits [file join $work edits.tcl] --report [file join $reports cones.rpt]]
say "cones: [join $cone_command { }]"
if { [catch { exec {*}$cone_command 2>@1 } text] } {
  puts $text
  error "eco: the cone script failed"
}
puts $text
source [file join $work edits.tcl]

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# The fillers give their sites back for the new cells and come again
# after routing.
remove_fillers

set_routing_layers -signal $signal_layers
foreach { layers share } $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# nets whose pins change, whose wires are routed again
set touched [dict create]
proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

proc net_named { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no cell $name"
  }
  return $inst
}

# removed cells, and the nets that they leave empty
set removed {}
foreach name $eco_remove {
  set inst [inst_named $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

foreach name $eco_new_nets {
  if { [$block findNet $name] ne "NULL" } {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}

# new registers become scan flops, the others are copies of cells
set added {}
set registers {}
foreach entry $eco_add {
  lassign $entry name master pins
  set register [expr { $name in $eco_registers }]
  if { $register } {
    set twin [scan_twin_of $master]
    if { $twin eq "" } {
      error "eco: register $name is a $master, which has no scan twin"
    }
    set master $twin
  }
  set master_object [$db findMaster $master]
  if { $master_object eq "NULL" } {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  if { $inst eq "NULL" } {
    error "eco: could not create $name"
  }
  foreach { pin net_name } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [net_named $net_name]
  }
  lappend added $name
  if { $register } {
    lappend registers $inst
  }
}

# loads that change their source
set moved_pins 0
foreach entry $eco_connect {
  lassign $entry name pin net_name
  set iterm [[inst_named $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_named $net_name]
  touch [$iterm getNet]
  incr moved_pins
}

# nets left with no pin at all
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
say "edits: [llength $removed] cells removed, [llength $added] added, $moved_pins loads moved, $emptied empty nets removed"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Loads reached from a net through the buffers, delay cells and
# inverters that placement and repair put on the chains.
proc chain_next { net } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend found {*}[chain_next [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    } elseif { ([string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD") ||
               ($master eq $::lockup_master && [[$iterm getMTerm] getName] eq "D") } {
      lappend found $iterm
    }
  }
  return $found
}

# flops of each chain in order, from its scan input to its lockup latch
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { $chain < $::scan_chain_count } { incr chain } {
    set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    set flops {}
    while { 1 } {
      set next [chain_next $net]
      if { [llength $next] != 1 } {
        error "eco: scan chain $chain has [llength $next] loads after [llength $flops] flops"
      }
      set inst [[lindex $next 0] getInst]
      if { [[$inst getMaster] getName] eq $::lockup_master } {
        break
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# A new cell starts at the mean of the cells it connects to, pulled
# towards the pick registers; copies that connect only to copies follow
# them over a few rounds. detailed_placement then takes them to the
# nearest free sites with every other cell locked.
set anchor_points {}
foreach inst [$block getInsts] {
  foreach pattern $pick_registers {
    if { [string match $pattern [$inst getName]] } {
      lappend anchor_points [center $inst]
    }
  }
}
set ax 0
set ay 0
foreach point $anchor_points {
  set ax [expr { $ax + [lindex $point 0] }]
  set ay [expr { $ay + [lindex $point 1] }]
}
set anchor [list [expr { $ax / [llength $anchor_points] }] [expr { $ay / [llength $anchor_points] }]]
say [format "pick logic at (%.1f, %.1f) um, from %d registers" \
       [expr { [lindex $anchor 0] / $dbu }] [expr { [lindex $anchor 1] / $dbu }] [llength $anchor_points]]

set new_cells {}
foreach name $added {
  lappend new_cells [inst_named $name]
}
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] $anchor
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
        continue
      }
      if { [llength [$net getITerms]] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        if { [dict exists $position [$peer getName]] } {
          lassign [dict get $position [$peer getName]] x y
        } else {
          lassign [center $peer] x y
        }
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr count
      }
    }
    # one share of the pick logic, as if one more neighbour stood there
    set sx [expr { $sx + [lindex $anchor 0] }]
    set sy [expr { $sy + [lindex $anchor 1] }]
    incr count
    dict set position [$inst getName] [list [expr { int($sx / $count) }] [expr { int($sy / $count) }]]
  }
}

set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { max([$core xMin], min($x - $width / 2, [$core xMax] - $width)) }]
  set y [expr { max([$core yMin], min($y - $height / 2, [$core yMax] - $height)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# every cell that was there before stays where it stands
proc lock_old_cells { lock } {
  set block [ord::get_db_block]
  foreach name [dict keys $::original] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set status [lindex [dict get $::original $name] 4]
    if { $lock } {
      if { $status ni { FIXED } } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      $inst setPlacementStatus $status
    }
  }
}

proc place_new_cells {} {
  lock_old_cells 1
  detailed_placement
  lock_old_cells 0
}

place_new_cells

# The new register joins the shortest chain whose flops lie nearest,
# between the two neighbours that add the least wire; a chain's last
# flop stays last, so its lockup latch keeps its clock.
proc stitch_register { inst } {
  set chains [trace_chains]
  set lengths [lmap chain $chains { llength $chain }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set here [center $inst]
  set best ""
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    set flops [lindex $chains $chain]
    if { [llength $flops] != $shortest } {
      continue
    }
    for { set i 0 } { $i + 1 < [llength $flops] } { incr i } {
      set a [center [lindex $flops $i]]
      set b [center [lindex $flops [expr { $i + 1 }]]]
      set cost [expr { [manhattan $a $here] + [manhattan $here $b] - [manhattan $a $b] }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $chain $i]
      }
    }
  }
  if { $best eq "" } {
    error "eco: no place in a scan chain for [$inst getName]"
  }
  lassign $best cost chain i
  set flops [lindex $chains $chain]
  set before [lindex $flops $i]
  set after  [lindex $flops [expr { $i + 1 }]]
  set scan_in [$after findITerm SCD]
  set net [$scan_in getNet]
  touch $net
  $scan_in disconnect
  [$inst findITerm SCD] connect $net
  set output [[$inst findITerm Q] getNet]
  $scan_in connect $output
  touch $output
  set enable [[$before findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  touch $enable
  say [format "scan: %s joins chain %d (%d flops, now %d) between %s and %s, %.1f um more wire" \
         [$inst getName] $chain $shortest [expr { $shortest + 1 }] [$before getName] [$after getName] [expr { $cost / $::dbu }]]
}

foreach inst $registers {
  stitch_register $inst
}
set chain_lengths [lmap chain [trace_chains] { llength $chain }]
say "scan: chain lengths [join $chain_lengths { }]"

global_connect

# wires of every touched net and of the new cells' nets are routed again
proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

say "routing: [destroy_touched_wires] wires taken up"
global_route -end_incremental

# ------------------------------------------------------------------
# Timing repair on the new logic
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set edited [timing_figures]
print_figures "after the edits, global routes:" $edited

# Unchanged cells are left alone: they keep their size and place, so
# the repair sizes and buffers the new logic only (its buffers may go on
# old nets).
proc hold_old_cells { hold } {
  set block [ord::get_db_block]
  set insts {}
  foreach name [dict keys $::original] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![$inst isDoNotTouch] } {
      lappend insts $inst
    }
  }
  if { $hold } {
    set ::held $insts
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
  } else {
    foreach inst $::held {
      $inst setDoNotTouch 0
    }
  }
}

set cells_before_repair [llength [$block getInsts]]
global_route -start_incremental
hold_old_cells 1
lock_old_cells 1
# The stage times on its own extraction and global routes, while the
# views and the top's sign-off read sign-off's parasitics, on which the
# first ECO's longest new path (response status to the keep candidate,
# through the new select) read 0.17 ns slower: the views' minimum period
# became 7.54 ns. The new logic is repaired with that much more margin.
set eco_setup_margin [expr { $setup_margin + 0.25 }]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
# the timing repair's own buffers can exceed Liberty's fanout limit of 8
# (sign-off of the first ECO found one at 9)
repair_design
lock_old_cells 0
hold_old_cells 0

# cells that the repair added
set new_cells {}
foreach name $added {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    lappend new_cells $inst
  }
}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $original $name] && $name ni $added } {
    lappend repair_cells $name
    lappend new_cells $inst
  }
}
say "repair: [llength $repair_cells] cells added"
place_new_cells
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $original $name] && $name ni $added && $name ni $repair_cells } {
    lappend repair_cells $name
    lappend new_cells $inst
  }
}
place_new_cells
destroy_touched_wires
global_route -end_incremental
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

set now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill* $master] } {
    continue
  }
  dict set now [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
}
set list_added {}
set list_removed {}
set list_moved {}
set list_resized {}
dict for { name entry } $original {
  if { ![dict exists $now $name] } {
    lappend list_removed [list $name [lindex $entry 0]]
    continue
  }
  lassign $entry master x y orient
  lassign [dict get $now $name] master_now x_now y_now orient_now
  if { $master ne $master_now } {
    lappend list_resized [list $name $master $master_now]
  }
  if { $x != $x_now || $y != $y_now || $orient ne $orient_now } {
    lappend list_moved [list $name [expr { $x / $dbu }] [expr { $y / $dbu }] [expr { $x_now / $dbu }] [expr { $y_now / $dbu }]]
  }
}
dict for { name entry } $now {
  if { ![dict exists $original $name] } {
    lassign $entry master x y
    lappend list_added [list $name $master [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
}

set channel [open [file join $reports eco_changes.txt] w]
puts $channel "# ECO changes against [setting ECO_BASE_DB]; written by flow/pec_engine/eco.tcl"
puts $channel "# fillers are left out; locations in um (lower left)"
puts $channel "added    [llength $list_added]"
puts $channel "removed  [llength $list_removed]"
puts $channel "moved    [llength $list_moved]"
puts $channel "resized  [llength $list_resized]"
foreach entry [lsort -index 0 $list_added] {
  puts $channel [format "added    %-48s %-22s %10.2f %10.2f" {*}$entry]
}
foreach entry [lsort -index 0 $list_removed] {
  puts $channel [format "removed  %-48s %s" {*}$entry]
}
foreach entry [lsort -index 0 $list_moved] {
  puts $channel [format "moved    %-48s %10.2f %10.2f -> %10.2f %10.2f" {*}$entry]
}
foreach entry [lsort -index 0 $list_resized] {
  puts $channel [format "resized  %-48s %s -> %s" {*}$entry]
}
close $channel
set from_cones 0
foreach entry $list_added {
  if { [lindex $entry 0] in $added } {
    incr from_cones
  }
}
say "changes: [llength $list_added] cells added ($from_cones from the cones, [expr { [llength $list_added] - $from_cones }] by repair), [llength $list_removed] removed, [llength $list_moved] moved, [llength $list_resized] resized"

# ------------------------------------------------------------------
# Extracted timing, as the final stage reports it
# ------------------------------------------------------------------

read_extracted_parasitics $stage $extraction_rules
write_stage_reports $stage
set after [timing_figures]
print_figures "before, $spef_source parasitics:" $before
print_figures "after, extracted:" $after

set channel [open [file join $reports timing_eco.txt] w]
puts $channel "# timing before and after the ECO; written by flow/pec_engine/eco.tcl"
puts $channel "# before: closed database on $spef_source parasitics; after: ECO database on its extraction"
foreach { label figures } [list before $before edits_groute $edited repair_groute $repaired after $after] {
  dict with figures {
    puts $channel [format "%-14s setup_slow %+.3f tns_slow %.3f hold_slow %+.3f hold_fast %+.3f swap %+.3f" \
                     $label $setup_slow $tns_slow $hold_slow $hold_fast $swap]
  }
}
puts $channel "swap_reserve $swap_reserve"
puts $channel "chain_lengths $chain_lengths"
puts $channel "run_time_s [expr { [clock seconds] - $started }]"
close $channel
say "done in [expr { [clock seconds] - $started }] s"
