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

# No port gets a driving cell, as the engine's TIMING_VIEW leaves them
# out, so that no arc can hold a driver's delay. The cluster's
# constraints have no such switch and the layout reads them as they are,
# so set_driving_cell does nothing while they are read here.
set dropped 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  incr ::dropped
}
set ::clock_tree_built 1
set failed [catch {
  foreach sdc [kit_files FLOW_SDC] {
    read_sdc $sdc
  }
} message]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if { $failed } {
  error $message
}
puts "views: $dropped driving cell commands of the constraints left out"
set_propagated_clock [all_clocks]
source [kit_files FLOW_RC]

# Once the cluster is signed off, the wires are sign-off's extraction of
# this corner (VIEW_SPEF), on which make cluster-view-check times the
# layout. Views from the flow's own extraction put the outputs 0.12 to
# 0.28 ns early at the slow corner and 0.07 to 0.15 ns late at the fast
# one. Before sign-off, the flow's extraction goes to the timer.
set spef [expr { [info exists ::env(VIEW_SPEF)] ? [string trim $::env(VIEW_SPEF)] : "" }]
if { $spef ne "" } {
  if { ![file readable $spef] } {
    error "views: parasitics $spef are missing"
  }
  # a SPEF of another layout would leave nets without wires
  utl::redirectStringBegin
  set failed [catch { read_spef $spef } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set warnings [regexp -all -line {^\[WARNING} $text]
  if { $failed } {
    error "views: $spef could not be read ($message)"
  }
  if { $warnings > 0 } {
    error "views: $spef does not match the database ($warnings warnings while read)"
  }
  puts "views: wires from sign-off's parasitics $spef"
} else {
  restore_cut_resistance
  extract_parasitics -ext_model_file [kit_files VIEW_RCX] -for_timing
  puts "views: wires from the flow's extraction"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design \
                   [file join $views_dir ${design}_$corner.lib]

if { [info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) } {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
}
