# ------------------------------------------------------------------
# route.tcl  cluster fill and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage groute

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

# The router's antenna cure fills the gaps beside its new diodes with
# decap cells, which break rule M1.b; plain fill takes their place.
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
filler_placement $filler_masters
global_connect
puts "fill: $decaps decap cells of the antenna cure replaced by fill"

check_placement -verbose
check_antennas -verbose

save_stage route

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches.
set spef [file join $reports $design.spef]
restore_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
write_cluster_reports route
