# ------------------------------------------------------------------
# route.tcl  engine fill and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage groute
keep_swap_reserve

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill cells alone: the kit's decap cells break rule M1.b. They go
# in ahead of the router, which then keeps clear of them.
filler_placement $filler_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set reports [stage_dir route]
file mkdir $reports
detailed_route -output_drc [file join $reports drc.rpt] -verbose 1

check_antennas -verbose

save_stage route

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches.
read_extracted_parasitics route $extraction_rules
write_stage_reports route
