# ------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one hardened level
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting THREADS]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Scan flops come in after the floorplan as twins of these flops, so
# synthesis maps to plain flops alone. Latches, three-state drivers and
# the delay cells (hold repair only) stay out, and so do the clock gates,
# which the RTL instantiates through its wrapper. sg13g2_dfrbp_2 stays
# out as in the kit's reference flow.
set dont_use {
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# standard cells first: the first library sets the units
read_liberty -dont_use $dont_use {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set rtl_options {}
foreach parameter [string trim [expr { [info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : "" }]] {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_RTL]

# Registers keep the names and the values of the RTL, so that the
# netlist pairs with the RTL register by register at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# every clock gate is instantiated in the RTL
set_clock_gating -off

# Synthesis times paths 5% longer than layout does. The margin pays for
# the scan multiplexer of the flop twins and for wires that the estimate
# misses.
set_layout_estimate -figures {derate 0.05}

# constraints may source helpers from these folders
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir [setting SYNTH_SDC_DIRS] $sdc
}

# An always-enabled gate would be removed; the gates stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT] -stages $out_dir/stages

write_netlist $out_dir/$top.v

report_results                   > $out_dir/results.rpt
report_cell_usage                > $out_dir/cells.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt
report_checks -path_count 20     > $out_dir/paths.rpt
report_self_check                > $out_dir/self_check.rpt
report_results
