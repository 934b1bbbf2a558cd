# ------------------------------------------------------------------
# floorplan.tcl  engine core, macros, pins, scan flops and grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_kit_libraries
read_kit_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc snap { value step } {
  return [expr { round(double($value) / $step) * $step }]
}

proc macros_of { master_name } {
  set names {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------

# Utilization counts each flop at the area of its scan twin, which it
# takes before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin_of [$master getName]]
  if { $twin ne "" } {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $site_name] ne "NULL" } {
    set site [$lib findSite $site_name]
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set core_area   [expr { ($cell_area + $macro_area) / $start_utilization }]
set core_width  [snap [expr { sqrt($core_area * $core_aspect) }] $site_width]
set core_height [snap [expr { $core_area / $core_width }] $row_height]

set core_llx    $core_margin_x
set core_lly    $core_margin_y
set core_urx    [expr { $core_llx + $core_width }]
set core_ury    [expr { $core_lly + $core_height }]
set die_urx     [expr { $core_urx + $core_margin_x }]
set die_ury     [expr { $core_ury + $core_margin_y }]

puts [format "floorplan: cells %.0f um2 (scan twins), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height \
        [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site     $site_name \
                     -die_area  [list 0 0 $die_urx $die_ury] \
                     -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The cells' pins sit on a 0.48 by 0.42 grid; the core corner is on it.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set rf_names    [macros_of $rf_master]
set local_names [macros_of $local_master]
if { [llength $rf_names] != 2 || [llength $local_names] != 1 } {
  error "floorplan: expected two $rf_master and one $local_master, found $rf_names $local_names"
}
lassign $rf_names rf_north rf_south
set local_memory [lindex $local_names 0]

lassign [master_size $rf_master]    rf_width    rf_height
lassign [master_size $local_master] local_width local_height

# Register file for rs1 in the north-west corner, pins facing south.
place_macro -macro_name $rf_north -orientation R0 -exact \
            -location [list $core_llx [expr { $core_ury - $rf_height }]]

# Register file for rs2 in the south-west corner, mirrored so that its
# pins face north.
place_macro -macro_name $rf_south -orientation MX -exact \
            -location [list $core_llx $core_lly]

# Local memory east of the north register file, pins facing south; on
# a narrow core it stands inside at the east side instead.
if { $core_width >= $north_row_width } {
  set local_x [expr { $core_llx + $rf_width + $macro_gap }]
  set local_y [expr { $core_ury - $local_height }]
} else {
  set local_x [expr { $core_urx - $local_width }]
  set local_y [snap [expr { ($core_lly + $core_ury - $local_height) / 2.0 }] 0.005]
}
place_macro -macro_name $local_memory -orientation R0 -exact -location [list $local_x $local_y]

foreach name [concat $rf_names $local_names] {
  [$block findInst $name] setPlacementStatus FIRM
}

# No rows within the halo, so the pin edges keep room for their wires.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel between the north macros keeps no rows, since logic there
# would crowd the wires at its mouth.
if { $core_width >= $north_row_width } {
  set channel_llx [expr { round(($core_llx + $rf_width) * $dbu) }]
  set channel_urx [expr { round($local_x * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $channel_llx && [$box xMax] <= $channel_urx } {
      odb::dbRow_destroy $row
    }
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# DR-11: the ports begin east of the south register file.
set port_east [expr { $die_urx - $port_corner_gap }]
if { $port_west < $core_llx + $rf_width + $macro_halo } {
  error "floorplan: ports at $port_west um would overlap the south register file"
}

# The clock enters at the middle of the port span, where the root gate
# stands beside it.
set track_x   [expr { 2 * $track_pitch_x }]
set clock_x   [snap [expr { ($port_west + $port_east) / 2.0 }] $track_x]
place_pin -pin_name $clock_port -layer Metal2 -location [list $clock_x 0] -force_to_die_boundary

set signal_ports {}
foreach term [$block getBTerms] {
  if { [$term getSigType] ni { POWER GROUND } && [$term getName] ne $clock_port } {
    lappend signal_ports [$term getName]
  }
}
set_io_pin_constraint -region "bottom:$port_west-$port_east" -pin_names $signal_ports
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
           -exclude left:* -exclude right:* -exclude top:* -exclude "bottom:0-$port_west"

# ------------------------------------------------------------------
# Root clock gate
# ------------------------------------------------------------------

# DR-17: the strobes pass logic into the root gate in the same cycle,
# so the gate stands beside the ports.
set root_gate ""
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    set root_gate [$iterm getInst]
  }
}
if { $root_gate eq "" } {
  error "floorplan: no clock gate on port $clock_port"
}
set gate_x [expr { round(($core_llx + [snap [expr { $clock_x - $core_llx }] $site_width]) * $dbu) }]
set gate_y [expr { round(($core_lly + $root_gate_rows * $row_height) * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == $gate_y && [$box xMin] <= $gate_x && $gate_x < [$box xMax] } {
    $root_gate setOrient [$row getOrient]
  }
}
$root_gate setLocation $gate_x $gate_y
$root_gate setPlacementStatus FIRM
puts "floorplan: root gate [$root_gate getName] at [format %.2f [microns $gate_x]] um"

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# The swap comes before the grid, since the layout tool's own scan
# replacement was seen to fail on this kit once the grid exists.
swap_scan_flops $scan_enable_port $scan_exclude

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
save_stage floorplan
