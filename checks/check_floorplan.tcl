# ------------------------------------------------------------------
# check_floorplan.tcl  engine layout against floorplan and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow pec_engine setup.tcl]

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set target_utilization 0.52
set utilization_margin 0.005
set target_aspect      1.5
set aspect_margin      0.02
set target_gap         40.0
set allowed_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer   TopMetal1
set root_gate_reach    50.0
set padded_share       0.9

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

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

lassign [split $signal_layers -] lowest_layer highest_layer
result setting_utilization [near $start_utilization $target_utilization 1e-9] \
       "start utilization $start_utilization"
result setting_aspect      [near $core_aspect $target_aspect 1e-9] "core aspect $core_aspect"
result setting_layers      [expr { $lowest_layer in $allowed_layers && $highest_layer in $allowed_layers }] \
       "signal layers $signal_layers"
result setting_halo        [expr { $macro_halo > 0 }] "macro halo $macro_halo um"
result setting_scan        [expr { [llength $scan_exclude] == 0 }] \
       "flops kept out of scan: [llength $scan_exclude]"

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

proc overlap { a b } {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  return [expr { $allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury }]
}

lassign [box_of [$block getCoreArea]] core_llx core_lly core_urx core_ury
lassign [box_of [$block getDieArea]]  die_llx  die_lly  die_urx  die_ury
set core_width  [expr { $core_urx - $core_llx }]
set core_height [expr { $core_ury - $core_lly }]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc macros_of { master_name } {
  set found {}
  foreach inst $::macros {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# ------------------------------------------------------------------
# Starting utilization (floorplan stage)
# ------------------------------------------------------------------

if { $stage eq "floorplan" } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set utilization [expr { $used / ($core_width * $core_height) }]
  result start_utilization [near $utilization $target_utilization $utilization_margin] \
         [format "%.2f%% (cells with scan flops, and macros, over the core)" [expr { 100 * $utilization }]]
}

set aspect [expr { $core_width / $core_height }]
result core_aspect [near $aspect $target_aspect $aspect_margin] \
       [format "%.0f x %.0f um, %.3f, wide side horizontal" $core_width $core_height $aspect]

# ------------------------------------------------------------------
# Macros: edge, orientation, grid
# ------------------------------------------------------------------

set rf    [macros_of $rf_master]
set local [macros_of $local_master]
result macro_count [expr { [llength $rf] == 2 && [llength $local] == 1 && [llength $macros] == 3 }] \
       "[llength $rf] register-file SRAMs, [llength $local] local memory, [llength $macros] macros"
lassign $rf rf_north rf_south
set local [lindex $local 0]

proc placed { inst } {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  return [list [$inst getOrient] $llx $lly $urx $ury]
}

lassign [placed $rf_north] orient llx lly urx ury
result rf_north [expr { $orient eq "R0" && [near $ury $core_ury 0.005] && [near $llx $core_llx 0.005] }] \
       "[$rf_north getName] $orient at ($llx, $lly), north-west corner, pins south"
set rf_north_urx $urx

lassign [placed $rf_south] orient llx lly urx ury
result rf_south [expr { $orient eq "MX" && [near $lly $core_lly 0.005] && [near $llx $core_llx 0.005] }] \
       "[$rf_south getName] $orient at ($llx, $lly), south-west corner, pins north"
set rf_south_urx $urx

lassign [placed $local] orient llx lly urx ury
if { $core_width >= $north_row_width } {
  set gap [expr { $llx - $rf_north_urx }]
  result local_memory [expr { $orient eq "R0" && [near $ury $core_ury 0.005] && [near $gap $target_gap 0.005] }] \
         "[$local getName] $orient at ($llx, $lly), north edge, [format %.2f $gap] um east of the register file"
} else {
  result local_memory [expr { $orient eq "R0" && [near $urx $core_urx 0.005] && $ury < $core_ury }] \
         "[$local getName] $orient at ($llx, $lly), inside at the east side (core under $north_row_width um)"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set off_grid 0
set loose    0
foreach inst $macros {
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    incr off_grid
  }
  if { ![$inst isFixed] } {
    incr loose
  }
}
result macro_grid [expr { $off_grid == 0 && $loose == 0 }] "$off_grid off the manufacturing grid, $loose not fixed"

set overlaps 0
foreach a $macros {
  foreach b $macros {
    if { [$a getName] < [$b getName] && [overlap [box_of [$a getBBox]] [box_of [$b getBBox]]] } {
      incr overlaps
    }
  }
}
result macro_overlap [expr { $overlaps == 0 }] "$overlaps overlapping pairs"

# ------------------------------------------------------------------
# Keep-outs: halos and the north channel
# ------------------------------------------------------------------

set keepouts {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] llx lly urx ury
  lappend keepouts [list [expr { $llx - $macro_halo }] [expr { $lly - $macro_halo }] \
                         [expr { $urx + $macro_halo }] [expr { $ury + $macro_halo }]]
}
if { $core_width >= $north_row_width } {
  lassign [box_of [$rf_north getBBox]] llx lly urx ury
  lassign [box_of [$local getBBox]] local_llx local_lly
  lappend keepouts [list $urx [expr { max($lly, $local_lly) - $macro_halo }] $local_llx $core_ury]
}

set intruders 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if { [overlap $box $keepout] } {
      incr intruders
      break
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  foreach keepout $keepouts {
    if { [overlap $box $keepout] } {
      incr rows_inside
    }
  }
}
result keepouts [expr { $intruders == 0 && $rows_inside == 0 }] \
       "$intruders cells and $rows_inside rows in [llength $keepouts] halos and channels"

# ------------------------------------------------------------------
# Pins: south edge, east of the south register file
# ------------------------------------------------------------------

set wrong_side  {}
set supply_bad  {}
set layer_bad   {}
set pin_count   0
foreach term [$block getBTerms] {
  set supply [expr { [$term getSigType] in { POWER GROUND } }]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box_of $shape] llx lly urx ury
      if { $supply } {
        if { $layer ne $supply_pin_layer } {
          lappend supply_bad [$term getName]
        }
      } else {
        incr pin_count
        if { ![near $lly $die_lly 0.005] || $llx < $port_west || $urx > $die_urx } {
          lappend wrong_side [$term getName]
        }
        if { $layer ni $allowed_layers } {
          lappend layer_bad [$term getName]
        }
      }
    }
  }
}
result pin_side [expr { $pin_count > 0 && [llength $wrong_side] == 0 && $port_west > $rf_south_urx }] \
       "$pin_count signal pins, [llength $wrong_side] off the south edge from $port_west um (register file ends at [format %.1f $rf_south_urx] um)"
result pin_layers [expr { [llength $layer_bad] == 0 && [llength $supply_bad] == 0 }] \
       "signal pins on Metal1 to Metal5, supply pins on $supply_pin_layer: [lsort -unique [concat $layer_bad $supply_bad]]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set lowest  [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_layer] getRoutingLevel]
set stored_low  [$block getMinRoutingLayer]
set stored_high [$block getMaxRoutingLayer]
result routing_layers [expr { $stored_low == $lowest && $stored_high == $highest && $highest <= 5 }] \
       "signal routing on levels $stored_low to $stored_high ($signal_layers)"

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# A scan enable pin must lead back to the scan enable port through
# buffers and an even number of inverters, since anything else on the
# way would hold the flops in shift or change the enable.
proc reaches_port { net port depth inversions } {
  if { $depth > 64 } {
    return 0
  }
  foreach term [$net getBTerms] {
    if { [$term getName] eq $port } {
      return [expr { $inversions % 2 == 0 }]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        return [reaches_port [[$inst findITerm A] getNet] $port [expr { $depth + 1 }] $inversions]
      }
      if { [string match sg13g2_inv_* $master] } {
        return [reaches_port [[$inst findITerm A] getNet] $port [expr { $depth + 1 }] [expr { $inversions + 1 }]]
      }
      return 0
    }
  }
  return 0
}

set plain 0
set scan  0
set loose 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [scan_twin_of $name] ne "" } {
    incr plain
  } elseif { [string match sg13g2_sdf* $name] } {
    incr scan
    set enable [[$inst findITerm SCE] getNet]
    set data   [[$inst findITerm SCD] getNet]
    if { $enable eq "NULL" || $data eq "NULL" || ![reaches_port $enable $scan_enable_port 0 0] } {
      incr loose
    }
  }
}
result scan_flops [expr { $plain == 0 && $scan > 0 && $loose == 0 }] \
       "$scan scan flops, $plain plain flops, $loose without scan data or enable from $scan_enable_port"

# ------------------------------------------------------------------
# Scan chains (from global placement on)
# ------------------------------------------------------------------

# Loads reached from a net through buffers, delay cells and inverters,
# which placement, timing and hold repair put on the chains, each with
# the number of inversions on its way.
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
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

proc chain_port_reached { net port } {
  foreach term [$net getBTerms] {
    if { [$term getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* $master] } {
      if { [chain_port_reached [[[$iterm getInst] findITerm X] getNet] $port] } {
        return 1
      }
    }
  }
  return 0
}

# Each chain runs from its scan input through scan flops alone to a
# lockup latch, whose reset is tied high, and on to its scan output.
proc trace_chain { chain } {
  global block scan_in_port scan_out_port lockup_master
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set next {}
    foreach load [chain_loads $net 0 0] {
      lassign $load iterm inversions
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { ([string match sg13g2_sdf* $master] && $pin eq "SCD") || ($master eq $lockup_master && $pin eq "D") } {
        lappend next $inst
        if { $inversions % 2 } {
          return [list $flops "inverted scan data into [$inst getName]"]
        }
      }
    }
    if { [llength $next] != 1 } {
      return [list $flops "[llength $next] scan loads after [llength $flops] flops"]
    }
    set inst [lindex $next 0]
    if { [[$inst getMaster] getName] eq $lockup_master } {
      set reset [[$inst findITerm RESET_B] getNet]
      set tied 0
      if { $reset ne "NULL" } {
        foreach iterm [$reset getITerms] {
          if { [$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]] } {
            set tied 1
          }
        }
      }
      if { !$tied } {
        return [list $flops "lockup latch [$inst getName] has no tie-high reset"]
      }
      if { [[$inst findITerm GATE_N] getNet] eq "NULL" } {
        return [list $flops "lockup latch [$inst getName] has no clock"]
      }
      if { ![chain_port_reached [[$inst findITerm Q] getNet] "$scan_out_port\[$chain\]"] } {
        return [list $flops "lockup latch [$inst getName] does not drive $scan_out_port\[$chain\]"]
      }
      return [list $flops ""]
    }
    if { [llength $flops] > 100000 } {
      return [list $flops "no end"]
    }
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
}

if { $stage ne "floorplan" } {
  set faults  {}
  set lengths {}
  set seen    [dict create]
  for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
    lassign [trace_chain $chain] flops fault
    if { $fault ne "" } {
      lappend faults "chain $chain: $fault"
    }
    lappend lengths [llength $flops]
    foreach inst $flops {
      dict incr seen [$inst getName]
    }
  }
  set repeated 0
  dict for { name count } $seen {
    if { $count > 1 } {
      incr repeated
    }
  }
  set chained [dict size $seen]
  result scan_chains [expr { [llength $faults] == 0 && $chained == $scan && $repeated == 0 }] \
         "$chained of $scan scan flops in $scan_chain_count chains, $repeated twice [join $faults {; }]"
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  result chain_lengths [expr { $spread <= 1 }] "lengths [join $lengths { }], spread $spread"
}

# ------------------------------------------------------------------
# Root gate beside the clock port (placed stage)
# ------------------------------------------------------------------

set clock_term [$block findBTerm $clock_port]
lassign [box_of [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]] clock_x clock_y
set root_gate ""
foreach iterm [[$clock_term getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    set root_gate [$iterm getInst]
  }
}
if { $root_gate eq "" } {
  result root_gate 0 "no clock gate on $clock_port"
} else {
  lassign [box_of [$root_gate getBBox]] llx lly
  set reach [expr { abs($llx - $clock_x) + abs($lly - $clock_y) }]
  result root_gate [expr { $reach <= $root_gate_reach }] \
         [format "%s %.1f um from the clock pin" [$root_gate getName] $reach]
}

# ------------------------------------------------------------------
# Room beside the pick registers (placed stage)
# ------------------------------------------------------------------

if { $stage eq "place" } {
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set room  [expr { $pick_padding * $site_width }]
  set picks 0
  set free  0
  foreach inst $cells {
    set candidate 0
    foreach pattern $pick_registers {
      if { [string match $pattern [$inst getName]] } {
        set candidate 1
      }
    }
    if { !$candidate } {
      continue
    }
    incr picks
    lassign [box_of [$inst getBBox]] llx lly urx ury
    set window [list [expr { $llx - $room + 0.001 }] [expr { $lly + 0.001 }] \
                     [expr { $urx + $room - 0.001 }] [expr { $ury - 0.001 }]]
    set crowded 0
    foreach other $cells {
      if { $other ne $inst && [overlap [box_of [$other getBBox]] $window] } {
        set crowded 1
        break
      }
    }
    if { !$crowded } {
      incr free
    }
  }
  result pick_room [expr { $picks > 0 && $free >= $padded_share * $picks }] \
         "$free of $picks pick registers keep $pick_padding free sites on both sides"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if { $failures > 0 } {
  puts "FAIL check_floorplan $stage: $failures checks failed"
  exit 1
}
puts "PASS check_floorplan $stage"
