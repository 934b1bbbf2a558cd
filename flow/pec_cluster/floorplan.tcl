# ------------------------------------------------------------------
# floorplan.tcl  cluster die, engines, banks, pins and grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit_libraries
read_kit_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up { value step } {
  return [expr { ceil(double($value) / $step - 1e-9) * $step }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "floorplan: no LEF for $master_name"
  }
  return [list [expr { double([$master getWidth]) / $::dbu }] [expr { double([$master getHeight]) / $::dbu }]]
}

# ------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $site_name] ne "NULL" } {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

lassign [master_size $engine_master] engine_width engine_height
lassign [master_size $bank_master]   bank_width   bank_height

if { $channel_width > $channel_limit } {
  error "floorplan: channel of $channel_width um is over $channel_limit um"
}

set spine_height [snap_up [expr { 2 * ($bank_height + $bank_engine_gap) + $band_height }] $row_height]
set core_width   [snap_up [expr { 2 * $engine_width + $channel_width }] $site_width]
set core_height  [expr { 2 * $engine_height + $spine_height }]

set core_llx     $core_margin_x
set core_lly     $core_margin_y
set core_urx     [expr { $core_llx + $core_width }]
set core_ury     [expr { $core_lly + $core_height }]
set die_urx      [expr { $core_urx + $core_margin_x }]
set die_ury      [expr { $core_ury + $core_margin_y }]

set spine_lly    [expr { $core_lly + $engine_height }]
set spine_ury    [expr { $spine_lly + $spine_height }]
set band_lly     [expr { $spine_lly + $bank_engine_gap + $bank_height }]
set band_ury     [expr { $spine_ury - $bank_engine_gap - $bank_height }]

puts [format "floorplan: engine %.2f x %.2f um, bank %.2f x %.2f um" \
        $engine_width $engine_height $bank_width $bank_height]
puts [format "floorplan: spine %.2f um (band %.2f um), channel %.2f um" \
        $spine_height [expr { $band_ury - $band_lly }] $channel_width]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
        $die_urx $die_ury $core_width $core_height]

initialize_floorplan -site      $site_name \
                     -die_area  [list 0 0 $die_urx $die_ury] \
                     -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------

set west_x  $core_llx
set east_x  [expr { $core_llx + $engine_width + $channel_width }]
set south_y $core_lly
set north_y $spine_ury

set engines [lsort [lmap inst [instances_of $engine_master] { $inst getName }]]
set named   [lsort [lmap { name corner orientation } $engine_places { set name }]]
if { $engines ne $named } {
  error "floorplan: engines in the netlist ($engines) differ from the plan ($named)"
}

foreach { name corner orientation } $engine_places {
  lassign [split $corner _] north_south east_west
  set x [expr { $east_west eq "west" ? $west_x : $east_x }]
  set y [expr { $north_south eq "north" ? $north_y : $south_y }]
  place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Control-store banks
# ------------------------------------------------------------------

set banks [dict create]
foreach inst [instances_of $bank_master] {
  if { ![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    error "floorplan: no bank number in [$inst getName]"
  }
  dict set banks $index $inst
}
if { [lsort -integer [dict keys $banks]] ne {0 1 2 3} } {
  error "floorplan: expected banks 0 to 3, found [dict keys $banks]"
}

foreach { index end level orientation } $bank_places {
  set inst [dict get $banks $index]
  set x [expr { $end eq "west" ? $core_llx : $core_urx - $bank_width }]
  set y [expr { $level eq "upper" ? $band_ury : $spine_lly + $bank_engine_gap }]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $y]
  $inst setPlacementStatus FIRM
}

# No rows within the halo: the channel, the gaps beside the banks and
# the edges of the spine stay free for wires.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc ports_matching { patterns } {
  set names {}
  foreach term [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$term getName]] } {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# The clock enters in the middle of the east band.
set track_y  [expr { 2 * $track_pitch_y }]
set clock_y  [expr { round(($band_lly + $band_ury) / 2.0 / $track_y) * $track_y }]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $die_urx $clock_y] -force_to_die_boundary

set east_signals [lsearch -all -inline -not -exact [ports_matching $east_ports] $clock_port]
set west_signals [ports_matching $west_ports]

# Pins keep the halo from the banks, so that their wires clear the
# banks' obstructions.
set pin_lly      [expr { $band_lly + $macro_halo }]
set pin_ury      [expr { $band_ury - $macro_halo }]
set band_range   [format "%.2f-%.2f" $pin_lly $pin_ury]
set_io_pin_constraint -region "right:$band_range" -pin_names $east_signals
set_io_pin_constraint -region "left:$band_range"  -pin_names $west_signals
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
           -exclude top:* -exclude bottom:* \
           -exclude [format "left:0-%.2f" $pin_lly]  -exclude [format "left:%.2f-%.2f" $pin_ury $die_ury] \
           -exclude [format "right:0-%.2f" $pin_lly] -exclude [format "right:%.2f-%.2f" $pin_ury $die_ury]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

swap_scan_flops $scan_enable_port $scan_exclude

# ------------------------------------------------------------------
# Read-data registers
# ------------------------------------------------------------------

# A bank's clock-to-output leaves about 1.3 ns of the period, and its
# outputs allow only 0.06 pF, so each output is captured by a register
# at its pin. The pins stand 11.24 um apart and a register is wider, so
# even bits take the row nearest the bank and odd bits the next one.
# The registers are fixed before global placement, which then draws the
# return multiplexers toward them.
proc rows_beside { bank_box upper x } {
  set candidates {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if { [$box xMin] > $x || [$box xMax] < $x } {
      continue
    }
    if { $upper && [$box yMax] <= [$bank_box yMin] } {
      lappend candidates [list [expr { [$bank_box yMin] - [$box yMax] }] $row]
    } elseif { !$upper && [$box yMin] >= [$bank_box yMax] } {
      lappend candidates [list [expr { [$box yMin] - [$bank_box yMax] }] $row]
    }
  }
  return [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 1] { lindex $candidate 1 }]
}

set site_dbu [$site getWidth]
set read_registers 0
foreach { index end level orientation } $bank_places {
  set bank     [dict get $banks $index]
  set bank_box [$bank getBBox]
  set outputs  {}
  foreach iterm [$bank getITerms] {
    if { [regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      lappend outputs [list $bit $iterm]
    }
  }

  set row_end [dict create]
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output bit iterm
    set loads {}
    foreach sink [[$iterm getNet] getITerms] {
      if { [[$sink getMTerm] getName] eq "D" } {
        lappend loads [$sink getInst]
      }
    }
    if { [llength $loads] != 1 || [llength [[$iterm getNet] getITerms]] != 2 } {
      error "floorplan: [$bank getName]/A_DOUT\[$bit\] does not go straight into one register"
    }
    set register [lindex $loads 0]

    lassign [$iterm getAvgXY] found pin_x
    set row    [lindex [rows_beside $bank_box [expr { $level eq "upper" }] $pin_x] [expr { $bit % 2 }]]
    set origin [lindex [$row getOrigin] 0]
    set width  [[$register getMaster] getWidth]
    set x      [expr { $origin + round(double($pin_x - $width / 2 - $origin) / $site_dbu) * $site_dbu }]
    if { [dict exists $row_end $row] && $x < [dict get $row_end $row] } {
      set x [dict get $row_end $row]
    }
    dict set row_end $row [expr { $x + $width }]

    $register setOrient [$row getOrient]
    $register setLocation $x [lindex [$row getOrigin] 1]
    $register setPlacementStatus FIRM
    incr read_registers
  }
}
puts "floorplan: $read_registers read-data registers fixed at the bank outputs"

# ------------------------------------------------------------------
# Spine regions
# ------------------------------------------------------------------

proc hold_in_region { name box cells } {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $::dbu) } }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: [llength $cells] cells held in $name"
}

# A port register is a flop on the net of a cluster port, other than
# the clock and the scan enable.
proc port_side { inst } {
  if { [[$inst getMaster] findMTerm CLK] eq "NULL" } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    foreach term [$net getBTerms] {
      set name [$term getName]
      if { $name in [list $::clock_port $::scan_enable_port] } {
        continue
      }
      foreach pattern $::east_ports {
        if { [string match $pattern $name] } {
          return east
        }
      }
      return west
    }
  }
  return ""
}

set middle_cells {}
set east_cells   {}
set west_cells   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [string match $tie_masters [$master getName]] } {
    continue
  }
  set side [port_side $inst]
  if { $side eq "east" } {
    lappend east_cells $inst
  } elseif { $side eq "west" } {
    lappend west_cells $inst
  } else {
    lappend middle_cells $inst
  }
}

# The crossbar, the merge and the configuration decoder serve all four
# banks and engines, but left free the placer draws each toward its own
# pins or banks, and their logic then fills the bands. A region holds
# the spine's logic between the inner ends of the banks. The placer
# keeps cells outside a region off it, so every cell but the port and
# read-data registers and the ties of the bank pins is held there; the
# cells that repairs add later stay free.
set region_lly [expr { $band_lly + $macro_halo }]
set region_ury [expr { $band_ury - $macro_halo }]
hold_in_region middle_of_spine [list [expr { $core_llx + $bank_width + $macro_halo }] [expr { $spine_lly + $macro_halo }] \
                                     [expr { $core_urx - $bank_width - $macro_halo }] [expr { $spine_ury - $macro_halo }]] \
               $middle_cells

# The port registers stand beside their pins, within the band.
hold_in_region east_port_registers [list [expr { $core_urx - $port_region_width }] $region_lly $core_urx $region_ury] $east_cells
hold_in_region west_port_registers [list $core_llx $region_lly [expr { $core_llx + $port_region_width }] $region_ury] $west_cells

# Every wire between a bank pair and the rest of the spine runs through
# the band at the pair's inner end, and logic placed along the band
# doubles them: a return multiplexer beside the read-data registers
# sends one wire out per engine instead of one per bit. The middle of
# each band is therefore closed to cells. The rows along the pin edges
# keep the read-data registers, the ties and the hold delay cells of the
# bank inputs, and the port regions stay open.
set reserved [expr { $band_reserved_rows * $row_height }]
foreach { llx urx } [list [expr { $core_llx + $port_region_width }] [expr { $core_llx + $bank_width + $macro_halo }] \
                          [expr { $core_urx - $bank_width - $macro_halo }] [expr { $core_urx - $port_region_width }]] {
  odb::dbBlockage_create $block [expr { round($llx * $dbu) }] [expr { round(($band_lly + $reserved) * $dbu) }] \
                                [expr { round($urx * $dbu) }] [expr { round(($band_ury - $reserved) * $dbu) }]
}
puts [format "floorplan: band closed to cells between %.2f and %.2f um" \
        [expr { $band_lly + $reserved }] [expr { $band_ury - $reserved }]]

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
save_stage floorplan
