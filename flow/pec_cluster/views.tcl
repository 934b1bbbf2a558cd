# ------------------------------------------------------------------
# views.tcl  cluster abstract and timing view of one corner
# ------------------------------------------------------------------

# One session a corner, as for the engine: with several corners loaded
# every view would take the slow corner's clock-to-output.

set flow_common [file join [file dirname [file normalize [info script]]] .. common]
source [file join $flow_common kit.tcl]

set design     pec_cluster
set corner     [kit_files VIEW_CORNER]
set views_dir  [kit_files VIEW_DIR]
file mkdir $views_dir

# ------------------------------------------------------------------
# Database and corner
# ------------------------------------------------------------------

read_kit_lefs
foreach lib [kit_files VIEW_LIBS] {
  read_liberty $lib
}
read_db [file join $::env(FLOW_BUILD) final $design.odb]

set ::clock_tree_built 1
foreach sdc [kit_files FLOW_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source [kit_files FLOW_RC]
restore_cut_resistance
extract_parasitics -ext_model_file [kit_files VIEW_RCX] -for_timing

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
                   [file join $views_dir ${design}_$corner.lib]

if { [info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) } {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
}
