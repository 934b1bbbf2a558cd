# ------------------------------------------------------------------
# cts.tcl  cluster clock tree and timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage place
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The engines' clock pins carry their latency as clock tree paths in
# their views, and the tree is balanced with it: the engine pins are
# tapped early, the spine registers late. The tree is built without
# looking at the data paths, since the flow times the shift paths of
# scan_en at the functional period and the builder would delay the
# spine registers for them, away from the engines' registers. The clock
# gates stay single, as the RTL instantiates them.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
                     -sink_clustering_max_diameter $cts_cluster_diameter \
                     -max_skew $cts_max_skew \
                     -no_gate_clones \
                     -no_timing

# A gated net that drives a few sinks straight from its gate gets one
# buffer, since sign-off takes such a clock as no tree.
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
  if { !$buffered && $sinks > 0 && $sinks <= $small_clock_sinks } {
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer_master \
                  -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    incr mended
  }
}
puts "clock tree: $mended small gated nets buffered"

# Port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
global_connect

join_middle_region
detailed_placement
check_placement -verbose

save_stage cts

# ------------------------------------------------------------------
# Clocked timing
# ------------------------------------------------------------------

estimate_parasitics -placement
write_cluster_reports cts

if { [run_cluster_checks cts] > 0 } {
  file delete [file join [stage_dir cts] $design.odb]
  error "cts: $::flow_faults faults, see FLOW FAULT lines"
}
