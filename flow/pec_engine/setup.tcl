# ------------------------------------------------------------------
# setup.tcl  engine partition settings
# ------------------------------------------------------------------

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]
source [file join $flow_common stage.tcl]
source [file join $flow_common scan.tcl]
source [file join $flow_common checks.tcl]
source [file join $flow_common report.tcl]

set design pec_engine

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# cell area with scan twins, plus macros, over the core
set start_utilization 0.52
set core_aspect       1.5
set core_margin_x     4.80
set core_margin_y     3.78
set site_name         CoreSite

set rf_master         RM_IHPSG13_2P_256x32_c2_bm_bist
set local_master      RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_halo        10.0
set macro_gap         40.0

# Below this core width the local memory leaves the north edge.
set north_row_width   1200.0

# Ports start east of the south register file and its halo.
set port_west         760.0
set port_corner_gap   10.0
set pin_hor_layers    {Metal3}
set pin_ver_layers    {Metal2 Metal4}
set clock_port        clk

# root gate two rows in from the clock port
set root_gate_rows    2

set signal_layers     Metal2-Metal5
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chain_count  8
set scan_band_rows    4
set lockup_master     sg13g2_dllrq_1
set tie_high_master   sg13g2_tiehi

# Every engine flop is a scan flop; the flops that stay out of the
# chains (reset synchronizers, per-engine reset copies) are in the top.
set scan_exclude      {}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Metal1 rails as wide as the cells' own; TopMetal1 straps alternate
# VDD and VSS every 30 um
set rail_width        0.44
set strap_width       4.0
set strap_pitch       60.0
set strap_offset      20.0
# Metal5 pairs every 20 um cross the SRAM supply pins
set sram_strap_width  2.0
set sram_strap_pitch  20.0
set sram_strap_space  8.0
set sram_strap_offset 4.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.62

# Global-route capacity held back by layer, so that detailed routing
# finds room; the placer's routability estimate routes with it too.
set route_adjustments {
  Metal2         0.65
  Metal3         0.50
  Metal4-Metal5  0.15
}

# DR-18: the thread-pick ECO adds its cells beside the pick logic, so
# that logic (the candidate registers, what feeds them, and the select
# in front of the register-file and local-memory addresses) keeps free
# sites on both sides.
set pick_registers    {u_issue.keep_* u_issue.swap_*}
set pick_levels       3
set pick_padding      2

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# leaves of 8 at most, as Liberty's fanout limit
set cts_cluster_size     8
set cts_cluster_diameter 100
set cts_max_skew         0.15
set small_clock_sinks    10
set clock_buffer_master  sg13g2_buf_4

# SRAM address, data and mask hold is up to 1.05 ns at the slow corner;
# the margin covers the step from estimated to extracted wires.
set setup_margin         0.05
set hold_margin          0.10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set diode_master      sg13g2_antennanp

# Outputs that the constraints load with 0.25 pF (the top's route to the
# spine) leave through a buffer of this size at least, so that the few
# tens of microns between a crowded bus's buffers and their pins change
# the output delay by little (make view-check).
set heavy_output_ports  {fill_req_* mem_req_*}
set heavy_output_buffer sg13g2_buf_4
set antenna_margin    20
set filler_masters    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules  [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]

# swap path ends: register-file read addresses, local-memory address
set swap_path_pins    [list $rf_master B_ADDR* $local_master A_ADDR*]

# DR-5: the swap path keeps 0.5 ns of setup slack for the thread-0 ECO.
# The layout steps see it as extra setup uncertainty at the clock pins of
# the register-file read ports and of the local memory, on top of the
# constraints' 0.225 ns.
set swap_reserve      0.5
set swap_uncertainty  0.725
set swap_clock_pins   [list $rf_master B_CLK $local_master A_CLK]

set supply_nets       {VDD VSS}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc swap_path_ends {} {
  set pins {}
  foreach { master pattern } $::swap_path_pins {
    foreach cell [get_cells -filter "ref_name == $master"] {
      lappend pins {*}[get_pins [get_full_name $cell]/$pattern]
    }
  }
  return $pins
}

proc keep_swap_reserve {} {
  set pins {}
  foreach { master pattern } $::swap_clock_pins {
    foreach cell [get_cells -filter "ref_name == $master"] {
      lappend pins {*}[get_pins [get_full_name $cell]/$pattern]
    }
  }
  set_clock_uncertainty -setup $::swap_uncertainty $pins
}

# Padding lives in the session, not in the database, so every stage
# that places cells sets it again.
proc pad_pick_logic {} {
  set candidates [get_cells $::pick_registers]
  set inputs     [get_pins -of_objects $candidates -filter "direction == input"]
  set cells [concat $candidates \
                    [get_fanin -to $inputs         -only_cells -levels $::pick_levels] \
                    [get_fanin -to [swap_path_ends] -only_cells -levels $::pick_levels]]
  set padded {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if { $name ne "" && [get_property $cell ref_name] ni [list $::rf_master $::local_master] } {
      lappend padded $name
    }
  }
  set padded [lsort -unique $padded]
  set_placement_padding -instances [get_cells $padded] -left $::pick_padding -right $::pick_padding
  puts "pick logic: [llength $padded] cells padded by $::pick_padding sites"
}

# A gated clock net that drives a few sinks straight from its gate gets
# one buffer, so that every sink hangs below a tree.
proc mend_small_clock_nets {} {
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
    if { !$buffered && $sinks > 0 && $sinks <= $::small_clock_sinks } {
      insert_buffer -net [$net getName] -buffer_cell $::clock_buffer_master \
                    -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
      incr mended
    }
  }
  puts "clock tree: $mended small gated nets buffered"
}
