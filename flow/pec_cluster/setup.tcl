# ------------------------------------------------------------------
# setup.tcl  cluster top settings
# ------------------------------------------------------------------

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]
source [file join $flow_common stage.tcl]
source [file join $flow_common scan.tcl]
source [file join $flow_common checks.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]
source [file join [file dirname [file normalize [info script]]] report.tcl]

set design pec_cluster

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site_name         CoreSite
set engine_master     pec_engine
set bank_master       RM_IHPSG13_1P_256x64_c2_bm_bist

# engine         corner       orientation (port edge toward the spine)
set engine_places {
  u_engine_0     north_west   R0
  u_engine_1     north_east   MY
  u_engine_2     south_west   MX
  u_engine_3     south_east   R180
}

# bank  end   level  orientation (pin edge toward the band)
set bank_places {
  0     west  upper  R0
  1     east  upper  R0
  2     west  lower  MX
  3     east  lower  MX
}

# Die margin of ten sites and one row, as at the engine.
set core_margin_x     4.80
set core_margin_y     3.78

# Every engine port faces the spine, so the channel between the west
# and east engines carries only the grid. The limit is 40 um.
set channel_width     20.16
set channel_limit     40.0

# Spine: two banks of 118.78 um, a gap of three rows between each bank
# and its engine, and a band of at least 170 um between the pin edges of
# a pair, 2 x (118.78 + 11.34) + 170 = 430.24 um, or 114 rows (430.92 um).
# The engine ports start about 760 um from the west corner, over the
# east end of the west banks, and their wires leave through the gap. The
# band holds the read-data registers, the delay cells of the bank inputs
# and the wires between the pin edges and the middle.
set bank_engine_gap   11.34
set band_height       170.0

set macro_halo        10.0

# Rows beside each bank's pin edge, counted from the bank, that stay
# open to cells in the band: three under the halo, two of read-data
# registers, and five for the ties and hold delay cells of the bank pins.
set band_reserved_rows 10

# depth of the port registers' regions along the east and west edges,
# and the ties, which stay beside the bank pins that they hold
set port_region_width 100.0
set tie_masters       sg13g2_tie*

set pin_hor_layers    {Metal3 Metal5}
set pin_ver_layers    {Metal2 Metal4}
set clock_port        clk
set clock_pin_layer   Metal5

# east edge, band between banks 1 and 3; west edge, band between banks 0 and 2
set east_ports        {clk mem_*}
set west_ports        {rst_n cfg_* scan_*}

set signal_layers     Metal2-Metal5
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42

# Cells that repairs and the clock tree add join no region, and the
# legalizer keeps such cells off every region. Those that stand in the
# middle of the spine join its region before each legalization, and so
# do those in front of the engine pins over the inner ends of the banks
# (within join_reach of the region), which would else be legalized into
# the bands.
set join_reach 40.0

proc join_middle_region {} {
  set block  [ord::get_db_block]
  set group  [$block findGroup middle_of_spine]
  set box    [lindex [[$group getRegion] getBoundaries] 0]
  set reach  [expr { round($::join_reach * [$block getDbUnitsPerMicron]) }]
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x >= [$box xMin] - $reach && $x < [$box xMax] + $reach && $y >= [$box yMin] && $y < [$box yMax] } {
      $group addInst $inst
      incr joined
    }
  }
  puts "floorplan: $joined new cells joined middle_of_spine"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chain_count  8
set scan_last_engine  u_engine_3
set scan_column       20.0

# Reset synchronizer, rst_hold, rst_settle, the core reset and the
# per-engine reset copies stay out of the chains.
set scan_exclude {
  u_reset_control.u_sync.*
  u_reset_control.rst_hold*
  u_reset_control.rst_settle*
  u_reset_control.core_rst_n*
  u_reset_control.engine_rst_n*
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width        0.44

# TopMetal1 straps in the spine and the channel, from the rails up; the
# offset is derived in the grid script. pdngen makes no vias on a strap
# within about 5 um of an engine, so a pair is narrow enough to stand
# 6 um from both engines in the channel.
set strap_width       3.0
set strap_space       2.0
set strap_pitch       60.0

# TopMetal2 straps over the whole die, the cluster's supply pins, which
# cross every TopMetal1 supply pin of the engines
set top_strap_width   10.0
set top_strap_space   10.0
set top_strap_pitch   80.0
set top_strap_offset  20.0

# Metal5 straps across the bank SRAMs' Metal4 supply pins
set bank_strap_width  2.0
set bank_strap_pitch  20.0
set bank_strap_space  8.0
set bank_strap_offset 4.0

set supply_nets       {VDD VSS}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.60

# Endpoints that check_setup may list: rst_n is bounded by
# set_max_delay alone, and its hold check is cut, which check_setup
# counts as an unconstrained endpoint at the synchronizer's first stage.
set unconstrained_waived {
  {u_reset_control.u_sync.stage1*/D}
}

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Leaves of 8 at most, as Liberty's fanout limit. The engines' views give
# their clock latency behind the root gate (about 1.5 ns slow, 0.7 ns
# fast), and the tree taps the engines that much earlier than the top's
# own registers.
set cts_cluster_size     8
set cts_cluster_diameter 100
set small_clock_sinks    10
set clock_buffer_master  sg13g2_buf_4
set engine_trunk_master  sg13g2_buf_16
set engine_branch_master sg13g2_buf_8
set engine_delay_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The trunk is balanced to the top's mean plus this allowance. Placement
# estimates take nominal wires, and sign-off's slow corner takes them at
# maximum RC, which delays the top's 24 mm of tree wire by about 0.1 ns
# more than the trunk's short wires. The figure is derived in section
# 4.3 of *pec_cluster integration*, and make clock-tree reports the
# routed balance (engine_minus_top_mean_ns).
set engine_trunk_allowance 0.10
set leaf_slew_limit      0.20

# SRAM address, data and mask hold is up to 1.05 ns at the slow corner
# and 0.41 ns at the fast one; the margins cover the step from
# estimated to extracted wires, and the setup margin also the step to
# sign-off's maximum RC.
set setup_margin         0.25
set function_setup_margin 0.60
set hold_margin          0.10

# share of the slew and capacitance limits, in percent, that repairs on
# global routes keep in hand for extraction
set electrical_margin    10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global-route capacity held back by layer, so that detailed routing
# finds room. The spine holds few cells, but the engine pins over the
# inner ends of the banks are reached only through the 11 um gaps
# between bank and engine, which need Metal2 and Metal3 at 0.3.
set route_adjustments {
  Metal2         0.30
  Metal3         0.30
  Metal4-Metal5  0.10
}

# The engines' abstracts have no antenna areas, so the nets that cross
# their edges get a diode beside each engine input and beside each gate
# that an engine output drives.
set diode_master      sg13g2_antennanp
set antenna_margin    20
set filler_masters    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules  [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
