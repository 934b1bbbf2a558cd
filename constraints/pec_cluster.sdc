# ------------------------------------------------------------------
# pec_cluster.sdc  cluster top constraints, both modes
# ------------------------------------------------------------------

# Sign-off names the mode (func or shift) in SIGNOFF_MODE. Without it the
# flow gets the func clock with scan_en left free, so that hold repair
# also covers the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ==================================================================
# Clock clk
# ==================================================================

set period [dict get {func 7.5 shift 40.0 flow 7.5} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

if {$mode eq "func"} {
    # Scan enable is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Scan enable is held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
    # Reset is held released during shift, so the chains keep their data
    set_case_analysis 1 [get_ports rst_n]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# The memory controller and the host bridge are standard-cell blocks on
# the same die, modelled by a buf_4 at each input, and the chip's clock
# tree ends in a strong buffer. Memory outputs see the controller's input
# buffer just beside the edge (10 fF). cfg_ready starts the route across
# the die at a repeater with a longer stub (20 fF).
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {mem_req_valid mem_req_addr* mem_req_wdata* mem_req_size* mem_req_write mem_req_tag*}]
set_load 0.020 [get_ports cfg_ready]
set_load 0.010 [get_ports scan_out*]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Outside delays of the memory controller and the host bridge are fixed
# times and stay so in shift mode. Scan ports take shares of the period.
# scan_en reaches the engines after at most 15% in the top, which meets
# their own 65% budget. A chain may leave through an engine's lockup
# latch, which opens on the falling edge, so scan_out keeps 25% outside.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Memory port
set memory_out [get_ports {mem_req_valid mem_req_addr* mem_req_wdata* mem_req_size* mem_req_write mem_req_tag*}]
set memory_in  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_rdata* mem_rsp_tag* mem_rsp_status*}]

set_output_delay {*}$outside -max 3.00 $memory_out
set_output_delay {*}$outside -min 0.00 $memory_out
set_input_delay  {*}$outside -max 3.00 $memory_in
set_input_delay  {*}$outside -min 0.00 $memory_in

# Flat timing references these ports to the mean arrival of all
# registers, mostly the engines', whose clock parts from the top's just
# after the root. Flat hold at the memory ports is therefore up to
# 0.25 ns tighter than the top's own (*pec_cluster integration*, section
# 4.3). The flow repairs both directions against that much more hold.
if {$mode eq "flow"} {
    set_input_delay  {*}$outside -min -0.25 $memory_in
    set_output_delay {*}$outside -min -0.25 $memory_out
}

# Global-route estimates took the long wires from the spine to the bank
# inputs up to 0.25 ns slower than their extraction (record K3), more
# than the flow's hold margin. The flow repairs hold into the banks
# against 0.15 ns more uncertainty.
if {$mode eq "flow"} {
    set bank_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold 0.20 $bank_clocks
}

# Configuration stream
set_output_delay {*}$outside -max 3.75 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0.00 [get_ports cfg_ready]
set_input_delay  {*}$outside -max 3.75 [get_ports {cfg_valid cfg_data*}]
set_input_delay  {*}$outside -min 0.00 [get_ports {cfg_valid cfg_data*}]

# Scan
set scan_in_ns  [expr {0.50 * $period}]
set scan_out_ns [expr {0.25 * $period}]

set_input_delay  {*}$outside -max $scan_in_ns  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.00         [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_out_ns [get_ports scan_out*]
set_output_delay {*}$outside -min 0.00         [get_ports scan_out*]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

if {$mode ne "shift"} {
    # rst_n is asynchronous and feeds only the first stage of its
    # synchronizer. Its path is bounded to half a period, so that stage
    # stays near the west-edge port, and it has no hold check to meet.
    set_max_delay -ignore_clock_latency 3.75 -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
