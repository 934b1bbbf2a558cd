# ------------------------------------------------------------------
# setup.tcl  cluster top settings
# ------------------------------------------------------------------

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]
source [file join $flow_common stage.tcl]
source [file join $flow_common scan.tcl]
source [file join $flow_common checks.tcl]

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

# modules held between the inner ends of the banks, and the depth of
# the port registers' regions along the east and west edges
set middle_modules    {u_refill_crossbar u_memory_merge u_config_decoder}
set port_region_width 100.0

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

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_enable_port  scan_en

# Reset synchronizer, rst_hold, the core reset and the per-engine reset
# copies stay out of the chains.
set scan_exclude {
  u_reset_control.u_sync.*
  u_reset_control.rst_hold*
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

# Endpoints that check_setup may list at placement:
#   scan_out*     the engines' scan outputs are tied low until their
#                 chains are stitched, so their views have no arcs there
#   stage1/D      rst_n is bounded by set_max_delay alone, and its hold
#                 check is cut, which check_setup counts as unconstrained
set unconstrained_waived {
  scan_out*
  {u_reset_control.u_sync.stage1*/D}
}
