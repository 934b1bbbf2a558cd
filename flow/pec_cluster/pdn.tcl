# ------------------------------------------------------------------
# pdn.tcl  cluster power grid
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

# cells and engines  VDD, VSS
# bank periphery     VDD!, bank array VDDARRAY!, bank ground VSS!
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Metal1 rails in the spine rows and TopMetal1 straps up from them; the
# engines close TopMetal1, so those straps stop at their outlines.
# TopMetal2 straps run over the whole die and are the cluster's pins.
#
# The TopMetal2 straps over the engines meet the spine's TopMetal1 only
# through the channel, so one VDD and VSS pair of the TopMetal1 straps
# is centred in it. Without that pair the grid above each engine row is
# cut off from the spine.
set strap_pair   [expr { 2 * $strap_width + $strap_space }]
set channel_pair [expr { $engine_width + ($channel_width - $strap_pair) / 2.0 }]
set strap_offset [expr { fmod($channel_pair, $strap_pitch) }]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -spacing $strap_space \
                -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe  -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_space \
                -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Engine grid
# ------------------------------------------------------------------

# The engines' supply pins are their TopMetal1 straps; vias alone join
# them to the TopMetal2 straps above.
define_pdn_grid -name engine -macro -cells [list $engine_master] -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------

# The banks bring their supplies up on upright Metal4 pins. Horizontal
# Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name bank -macro -cells [list $bank_master] -grid_over_boundary
add_pdn_stripe  -grid bank -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
                -spacing $bank_strap_space -offset $bank_strap_offset
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
