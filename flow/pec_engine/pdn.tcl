# ------------------------------------------------------------------
# pdn.tcl  engine power grid
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

# cells           VDD, VSS
# SRAM periphery  VDD!, SRAM array VDDARRAY!, SRAM ground VSS!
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

# Metal1 rails under the rows, TopMetal1 straps over everything. The
# straps are the partition's supply pins, which the top joins from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAMs bring their supplies up on upright Metal4 pins, VDD! in the
# periphery band and VDDARRAY! over the array; horizontal Metal5 straps
# every few microns cross both and carry them to TopMetal1.
define_pdn_grid -name sram -macro -cells [list $rf_master $local_master] -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
                -spacing $sram_strap_space -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
