# ------------------------------------------------------------------
# check_cluster_floorplan.tcl  cluster layout against floorplan targets
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set design          pec_cluster
set engine_master   pec_engine
set bank_master     RM_IHPSG13_1P_256x64_c2_bm_bist

# engine         side         orientation
set engine_targets {
  u_engine_0     north_west   R0
  u_engine_1     north_east   MY
  u_engine_2     south_west   MX
  u_engine_3     south_east   R180
}

# bank  end   level  orientation
set bank_targets {
  0     west  upper  R0
  1     east  upper  R0
  2     west  lower  MX
  3     east  lower  MX
}

set channel_limit   40.0
set spine_target    430.0
set spine_margin    0.05
set die_target      {2560.0 2120.0}
set die_margin      0.02
set register_reach  30.0
set port_reach      120.0
set edge_tolerance  1.0

set band_reserved_rows 10
set port_region_reach  100.0

# scan: chains through the engines in this order, then a top segment
set chain_count     8
set engine_order    {u_engine_0 u_engine_1 u_engine_2 u_engine_3}
set non_scan        {u_reset_control.u_sync.* u_reset_control.rst_hold* u_reset_control.rst_settle* u_reset_control.core_rst_n* u_reset_control.engine_rst_n*}

set east_ports      {clk mem_*}
set west_ports      {rst_n cfg_* scan_*}
set middle_modules  {u_refill_crossbar u_memory_merge u_config_decoder}
set allowed_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer    TopMetal2

set stage    $::env(CHECK_STAGE)
set failures 0

proc result { name ok detail } {
  if { $ok } {
    puts [format "check %-20s PASS  %s" $name $detail]
  } else {
    puts [format "check %-20s FAIL  %s" $name $detail]
    incr ::failures
  }
}

proc near { a b margin } {
  return [expr { abs($a - $b) <= $margin }]
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

read_db [file join $::env(FLOW_BUILD) $stage $design.odb]
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc microns { value } {
  return [expr { $value / $::dbu }]
}

proc box_of { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_of [$block getDieArea]]  die_llx  die_lly  die_urx  die_ury
lassign [box_of [$block getCoreArea]] core_llx core_lly core_urx core_ury

set engines {}
set banks   [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $engine_master } {
    lappend engines $inst
  } elseif { $master eq $bank_master && [regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    dict set banks $index $inst
  }
}

# ------------------------------------------------------------------
# Engines: corners and orientations
# ------------------------------------------------------------------

set engine_names [lsort [lmap inst $engines { $inst getName }]]
set target_names [lsort [lmap { name side orientation } $engine_targets { set name }]]
result engine_count [expr { $engine_names eq $target_names }] "engines $engine_names"

set boxes [dict create]
foreach inst $engines {
  dict set boxes [$inst getName] [box_of [$inst getBBox]]
}
set middle_x [expr { ($die_llx + $die_urx) / 2.0 }]
set middle_y [expr { ($die_lly + $die_ury) / 2.0 }]

foreach { name side orientation } $engine_targets {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    result engine_$name 0 "missing"
    continue
  }
  lassign [dict get $boxes $name] llx lly urx ury
  lassign [split $side _] north_south east_west
  set side_ok [expr { ($north_south eq "north" ? $lly >= $middle_y : $ury <= $middle_y) &&
                      ($east_west eq "west" ? $urx <= $middle_x : $llx >= $middle_x) }]
  set inside [expr { $llx >= $core_llx && $lly >= $core_lly && $urx <= $core_urx && $ury <= $core_ury }]
  result engine_$name [expr { $side_ok && $inside && [$inst getOrient] eq $orientation && [$inst isFixed] }] \
         [format "%s at (%.2f, %.2f), %s, %s, %s" [$inst getOrient] $llx $lly $side \
                 [expr { $inside ? "inside the core" : "outside the core" }] \
                 [expr { [$inst isFixed] ? "fixed" : "not fixed" }]]
}

# ------------------------------------------------------------------
# Engines: port edges face the middle of the spine
# ------------------------------------------------------------------

# Every signal pin of an engine lies on the edge that faces the spine,
# in the half of that edge nearer the channel.
foreach inst $engines {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  set north [expr { $lly >= $middle_y }]
  set west  [expr { $urx <= $middle_x }]
  set facing [expr { $north ? $lly : $ury }]
  set inner  [expr { $west ? $urx : $llx }]
  set width  [expr { $urx - $llx }]
  set stray  0
  set count  0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    incr count
    lassign [box_of [$iterm getBBox]] pin_llx pin_lly pin_urx pin_ury
    set on_edge [expr { $north ? [near $pin_lly $facing $edge_tolerance] : [near $pin_ury $facing $edge_tolerance] }]
    set inner_half [expr { abs(($pin_llx + $pin_urx) / 2.0 - $inner) <= $width / 2.0 }]
    if { !$on_edge || !$inner_half } {
      incr stray
    }
  }
  result ports_[$inst getName] [expr { $count > 0 && $stray == 0 }] \
         "$count signal pins, $stray off the [expr { $north ? "south" : "north" }] edge half next to the channel"
}

# ------------------------------------------------------------------
# Channel and spine
# ------------------------------------------------------------------

set channels {}
foreach { west east } { u_engine_0 u_engine_1 u_engine_2 u_engine_3 } {
  if { [dict exists $boxes $west] && [dict exists $boxes $east] } {
    lappend channels [expr { [lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2] }]
  }
}
set channel_ok [expr { [llength $channels] == 2 }]
foreach width $channels {
  if { $width < 0 || $width > $channel_limit } {
    set channel_ok 0
  }
}
result channel_width $channel_ok \
       "[lmap width $channels { format %.2f $width }] um between west and east engines (limit $channel_limit um)"

set spine_lly 0.0
set spine_ury 0.0
if { [dict exists $boxes u_engine_0] && [dict exists $boxes u_engine_2] } {
  set spine_lly [lindex [dict get $boxes u_engine_2] 3]
  set spine_ury [lindex [dict get $boxes u_engine_0] 1]
}
set spine [expr { $spine_ury - $spine_lly }]
result spine_height [near $spine $spine_target [expr { $spine_margin * $spine_target }]] \
       [format "%.2f um between the engine rows (about %.0f um)" $spine $spine_target]

lassign $die_target die_width_target die_height_target
set die_width  [expr { $die_urx - $die_llx }]
set die_height [expr { $die_ury - $die_lly }]
result die_size [expr { [near $die_width  $die_width_target  [expr { $die_margin * $die_width_target }]] &&
                        [near $die_height $die_height_target [expr { $die_margin * $die_height_target }]] }] \
       [format "%.2f x %.2f um (about %.0f x %.0f um)" $die_width $die_height $die_width_target $die_height_target]

# ------------------------------------------------------------------
# Banks: ends, levels, orientations, pin edges
# ------------------------------------------------------------------

result bank_count [expr { [lsort [dict keys $banks]] eq {0 1 2 3} }] "banks [lsort [dict keys $banks]]"

set band_lly $spine_lly
set band_ury $spine_ury
foreach { index end level orientation } $bank_targets {
  if { ![dict exists $banks $index] } {
    result bank_$index 0 "missing"
    continue
  }
  set inst [dict get $banks $index]
  lassign [box_of [$inst getBBox]] llx lly urx ury
  set end_ok   [expr { $end eq "west" ? [near $llx $core_llx 0.005] : [near $urx $core_urx 0.005] }]
  set in_spine [expr { $lly >= $spine_lly && $ury <= $spine_ury }]

  # the output pins lie on the edge that faces the other bank of the pair
  set pin_edge {}
  foreach iterm [$inst getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] } {
      lassign [box_of [$iterm getBBox]] pin_llx pin_lly pin_urx pin_ury
      lappend pin_edge [expr { $level eq "upper" ? [near $pin_lly $lly $edge_tolerance] : [near $pin_ury $ury $edge_tolerance] }]
    }
  }
  set facing [expr { [llength $pin_edge] > 0 && [lsearch $pin_edge 0] < 0 }]
  if { $level eq "upper" } {
    set band_ury [expr { min($band_ury, $lly) }]
  } else {
    set band_lly [expr { max($band_lly, $ury) }]
  }
  result bank_$index [expr { $end_ok && $in_spine && $facing && [$inst getOrient] eq $orientation && [$inst isFixed] }] \
         [format "%s at (%.2f, %.2f), %s end, %s, pins %s" [$inst getOrient] $llx $lly $end $level \
                 [expr { $facing ? "toward the band" : "away from the band" }]]
}

# ------------------------------------------------------------------
# Read-data registers at the bank outputs
# ------------------------------------------------------------------

set far     0
set missing 0
set reach   0.0
dict for { index inst } $banks {
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set register ""
    foreach sink [[$iterm getNet] getITerms] {
      if { [[$sink getMTerm] getName] eq "D" } {
        set register [$sink getInst]
      }
    }
    if { $register eq "" || ![$register isPlaced] } {
      incr missing
      continue
    }
    lassign [box_of [$iterm getBBox]] pin_llx pin_lly pin_urx pin_ury
    lassign [box_of [$register getBBox]] llx lly urx ury
    set distance [expr { max(0.0, $llx - $pin_urx, $pin_llx - $urx) + max(0.0, $lly - $pin_ury, $pin_lly - $ury) }]
    set reach [expr { max($reach, $distance) }]
    if { $distance > $register_reach } {
      incr far
    }
  }
}
result read_registers [expr { $missing == 0 && $far == 0 }] \
       [format "%d over %.0f um from their bank output, %d without one; farthest %.1f um" \
               $far $register_reach $missing $reach]

# ------------------------------------------------------------------
# Port registers and spine logic (placed stage)
# ------------------------------------------------------------------

# A port register is a flop on the net of a cluster port other than the
# clock and the scan ports, or behind the buffer of such a port. It
# stands beside its pin's edge; the other registers of the crossbar,
# merge and decoder stand in the middle. The last flop of a chain drives
# scan_out but stands where its function puts it.
proc port_on_net { net } {
  foreach term [$net getBTerms] {
    if { ![matches [$term getName] { clk scan_* }] } {
      return [$term getName]
    }
  }
  return ""
}

proc port_of { inst } {
  if { [[$inst getMaster] findMTerm CLK] eq "NULL" } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set port [port_on_net $net]
    if { $port ne "" } {
      return $port
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        continue
      }
      foreach side [$buffer getITerms] {
        set far [$side getNet]
        if { $far ne "NULL" && $far ne $net && [$far getSigType] ni { POWER GROUND } } {
          set port [port_on_net $far]
          if { $port ne "" } {
            return $port
          }
        }
      }
    }
  }
  return ""
}

if { $stage eq "place" } {
  set port_registers 0
  set far_registers  {}
  foreach inst [$block getInsts] {
    set port [port_of $inst]
    if { $port eq "" } {
      continue
    }
    incr port_registers
    lassign [box_of [$inst getBBox]] llx lly urx ury
    set reach [expr { [matches $port $east_ports] ? $die_urx - $urx : $llx - $die_llx }]
    if { $reach > $port_reach || $lly < $band_lly || $ury > $band_ury } {
      lappend far_registers [$inst getName]
    }
  }
  result port_registers [expr { $port_registers > 0 && [llength $far_registers] == 0 }] \
         [format "%d registers on port nets, %d over %.0f um from their edge or off the band: %s" \
                 $port_registers [llength $far_registers] $port_reach [lrange $far_registers 0 4]]

  set west_inner 0.0
  set east_inner $die_urx
  dict for { index inst } $banks {
    lassign [box_of [$inst getBBox]] llx lly urx ury
    if { $llx < $middle_x } {
      set west_inner [expr { max($west_inner, $urx) }]
    } else {
      set east_inner [expr { min($east_inner, $llx) }]
    }
  }
  foreach module $middle_modules {
    set count 0
    set outside 0
    foreach inst [$block getInsts] {
      if { ![string match $module.* [$inst getName]] || ![$inst isPlaced] || [port_of $inst] ne "" } {
        continue
      }
      lassign [box_of [$inst getBBox]] llx lly urx ury
      incr count
      if { $llx < $west_inner || $urx > $east_inner || $lly < $spine_lly || $ury > $spine_ury } {
        incr outside
      }
    }
    result middle_$module [expr { $count > 0 && $outside == 0 }] \
           [format "%d named cells, %d outside the middle of the spine (%.0f to %.0f um)" \
                   $count $outside $west_inner $east_inner]
  }
}

# ------------------------------------------------------------------
# Pins: sides and layers
# ------------------------------------------------------------------

set wrong_side {}
set layer_bad  {}
set supply_bad {}
set signal_pins 0
set supply_pins 0
foreach term [$block getBTerms] {
  set name   [$term getName]
  set supply [expr { [$term getSigType] in { POWER GROUND } }]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box_of $shape] llx lly urx ury
      if { $supply } {
        incr supply_pins
        if { $layer ne $supply_layer } {
          lappend supply_bad $name
        }
        continue
      }
      incr signal_pins
      if { $layer ni $allowed_layers } {
        lappend layer_bad $name
      }
      set in_band [expr { $lly >= $band_lly && $ury <= $band_ury }]
      if { [matches $name $east_ports] } {
        set ok [expr { [near $urx $die_urx 0.005] && $in_band }]
      } elseif { [matches $name $west_ports] } {
        set ok [expr { [near $llx $die_llx 0.005] && $in_band }]
      } else {
        set ok 0
      }
      if { !$ok } {
        lappend wrong_side $name
      }
    }
  }
}
result pin_sides [expr { $signal_pins > 0 && [llength $wrong_side] == 0 }] \
       [format "%d signal pins, off their side or band (%.2f to %.2f um): %s" \
               $signal_pins $band_lly $band_ury [lsort -unique $wrong_side]]
result pin_layers [expr { [llength $layer_bad] == 0 && $supply_pins > 0 && [llength $supply_bad] == 0 }] \
       "signal pins on Metal1 to Metal5, $supply_pins supply pin shapes on $supply_layer: [lsort -unique [concat $layer_bad $supply_bad]]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech    [[ord::get_db] getTech]
set highest [[$tech findLayer [lindex $allowed_layers end]] getRoutingLevel]
set stored_low  [$block getMinRoutingLayer]
set stored_high [$block getMaxRoutingLayer]
result routing_layers [expr { $stored_low >= 1 && $stored_high <= $highest && $stored_low <= $stored_high }] \
       "signal routing on levels $stored_low to $stored_high (Metal5 is level $highest)"

set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net getWire] eq "NULL" } {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest } {
      incr high_wires
    }
  }
}
result signal_wires [expr { $high_wires == 0 }] "$high_wires signal wire shapes above Metal5"

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

# The middle of each band, between the rows kept beside the bank pins,
# holds no cell outside the port regions.
set reserved   [expr { $band_reserved_rows * 3.78 }]
set west_inner $core_llx
set east_inner $core_urx
dict for { index inst } $banks {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  if { $llx < $middle_x } {
    set west_inner [expr { max($west_inner, $urx) }]
  } else {
    set east_inner [expr { min($east_inner, $llx) }]
  }
}
set band_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  lassign [box_of [$inst getBBox]] llx lly urx ury
  set west [expr { $urx > $core_llx + $port_region_reach && $llx < $west_inner }]
  set east [expr { $llx < $core_urx - $port_region_reach && $urx > $east_inner }]
  if { $lly < $band_ury - $reserved && $ury > $band_lly + $reserved && ($west || $east) } {
    incr band_cells
  }
}
result band_clear [expr { $band_cells == 0 }] \
       [format "%d cells between %.2f and %.2f um in the bands beside the banks" \
               $band_cells [expr { $band_lly + $reserved }] [expr { $band_ury - $reserved }]]

# ------------------------------------------------------------------
# Scan (placed stages)
# ------------------------------------------------------------------

# Loads reached from a net through buffers, delay cells and inverters,
# each with the number of inversions on its way.
proc chain_loads { net depth inversions } {
  set loads {}
  if { $net eq "NULL" || $depth > 32 } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet] [expr { $depth + 1 }] $inversions]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr { $depth + 1 }] [expr { $inversions + 1 }]]
    } elseif { ![string match sg13g2_antenna* $master] } {
      lappend loads [list $iterm $inversions]
    }
  }
  foreach term [$net getBTerms] {
    lappend loads [list $term $inversions]
  }
  return $loads
}

# Chain i runs from scan_in[i] through chain i of the engines in their
# order, then through top scan flops alone, to scan_out[i].
proc trace_cluster_chain { chain } {
  global block engine_order
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set engines {}
  while { 1 } {
    set loads [chain_loads $net 0 0]
    set next {}
    foreach load $loads {
      lassign $load pin inversions
      if { [string match *dbBTerm* $pin] } {
        if { [$pin getName] eq "scan_out\[$chain\]" } {
          lappend next [list port $pin $inversions]
        }
        continue
      }
      set inst   [$pin getInst]
      set name   [[$pin getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { ([string match sg13g2_sdf* $master] && $name eq "SCD") || ([[$inst getMaster] isBlock] && [string match scan_in* $name]) } {
        lappend next [list $name $inst $inversions]
      }
    }
    if { [llength $next] != 1 } {
      return [list $engines $flops "[llength $next] scan loads after [llength $engines] engines and [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind inst inversions
    if { $inversions % 2 } {
      return [list $engines $flops "inverted scan data after [llength $engines] engines and [llength $flops] flops"]
    }
    if { $kind eq "port" } {
      if { $engines ne $engine_order } {
        return [list $engines $flops "engines in the order $engines"]
      }
      return [list $engines $flops ""]
    }
    if { $kind eq "SCD" } {
      if { [llength $engines] != [llength $engine_order] } {
        return [list $engines $flops "top flop [$inst getName] before the last engine"]
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    } else {
      if { $kind ne "scan_in\[$chain\]" } {
        return [list $engines $flops "chain enters [$inst getName]/$kind"]
      }
      lappend engines [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    if { [llength $flops] > 10000 } {
      return [list $engines $flops "no end"]
    }
  }
}

# The scan enable of each top scan flop and engine comes from scan_en
# through buffers, hold delay cells and an even number of inverters.
proc enable_from_port { net depth inversions } {
  if { $net eq "NULL" || $depth > 64 } {
    return 0
  }
  foreach term [$net getBTerms] {
    if { [$term getName] eq "scan_en" } {
      return [expr { $inversions % 2 == 0 }]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        return [enable_from_port [[$inst findITerm A] getNet] [expr { $depth + 1 }] $inversions]
      }
      if { [string match sg13g2_inv_* $master] } {
        return [enable_from_port [[$inst findITerm A] getNet] [expr { $depth + 1 }] [expr { $inversions + 1 }]]
      }
      return 0
    }
  }
  return 0
}

if { $stage ne "floorplan" } {
  set scan_flops {}
  set plain {}
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      lappend scan_flops $inst
      if { ![enable_from_port [[$inst findITerm SCE] getNet] 0 0] } {
        incr loose
      }
    } elseif { [string match sg13g2_df* $master] } {
      lappend plain [$inst getName]
    } elseif { $master eq $engine_master } {
      if { ![enable_from_port [[$inst findITerm scan_en] getNet] 0 0] } {
        incr loose
      }
    }
  }
  set stray [lsearch -all -inline -not [lmap name $plain { matches $name $non_scan }] 1]
  result scan_flops [expr { [llength $scan_flops] > 0 && $loose == 0 && [llength $stray] == 0 }] \
         [format "%d top scan flops, %d plain flops (reset synchronizer and copies), %d off the kept list, %d without scan_en" \
                 [llength $scan_flops] [llength $plain] [llength $stray] $loose]

  set faults  {}
  set lengths {}
  set seen    [dict create]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lassign [trace_cluster_chain $chain] engines flops fault
    if { $fault ne "" } {
      lappend faults "chain $chain: $fault"
    }
    lappend lengths [llength $flops]
    foreach inst $flops {
      dict incr seen [$inst getName]
    }
  }
  set repeated [llength [lsearch -all -not [dict values $seen] 1]]
  result scan_chains [expr { [llength $faults] == 0 && [dict size $seen] == [llength $scan_flops] && $repeated == 0 }] \
         "[dict size $seen] of [llength $scan_flops] top scan flops in $chain_count chains after the engines, $repeated twice [join $faults {; }]"
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  result chain_lengths [expr { $spread <= 1 }] "top segments [join $lengths { }], spread $spread"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if { $failures > 0 } {
  puts "FAIL check_cluster_floorplan $stage: $failures checks failed"
  exit 1
}
puts "PASS check_cluster_floorplan $stage"
