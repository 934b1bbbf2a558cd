# ------------------------------------------------------------------
# pec_engine.sdc  engine partition constraints, both modes
# ------------------------------------------------------------------

# Sign-off names the mode (func or shift) in SIGNOFF_MODE. Without it the
# flow gets the func clock with scan_en left free, so that hold repair also
# covers the shift paths. TIMING_VIEW=1 leaves the drivers out for the
# timing views.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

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
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# Inputs come from the top's registers and return multiplexers, modelled
# by buf_4, and the clock from a strong tree buffer. The refill and
# request outputs drive the top's wire into the spine and the arbiters
# there, which the placed cluster measured at 0.17 to 0.24 pF, so they
# carry 0.25 pF. The scan outputs reach the next chain segment nearby.
if {!$timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]
set_load 0.250 [get_ports {fill_req_* mem_req_*}]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Registered paths give the engine 35% of the period and the top the rest.
# Paths that pass logic on both sides in one cycle are split from the top
# side instead (fractions of the period, counted from the mean arrival):
#
#   mem_req_ready   0.60  the cluster port's 3.0 ns outside delay leaves
#                         4.275 ns in the cluster. The top takes 1.5 ns
#                         (port, 1 mm to the merge, grant), so the ready
#                         arrives at 4.5 ns and 2.775 ns stay for the load
#                         enable of the request register.
#   fill_req_ready  0.60  the grant comes from the engines' request
#                         registers. The engine's 35% to its port plus
#                         25% for bank select, round robin and the wires
#                         back give 4.5 ns, as for mem_req_ready.
#   *_valid strobes 0.40  they open the root gate, whose clock runs the
#                         engine's tree latency ahead of the registers.
#                         The top needs 1.6 ns at most (read-data register,
#                         return mux, 2.1 mm), so 3.0 ns leaves 4.275 ns,
#                         about 3.3 ns after the gate's early clock.
#   rst_n           0.20  it leaves a reset register beside the port and
#                         spreads to every asynchronous reset pin here.
#
# fill_rsp_thread and fill_rsp_data leave the top's return mux after the
# read-data registers, about 1.6 ns, within the registered 65%. The
# lockup latch at scan_out opens on the falling edge, so the engine takes
# half a period for it and the top keeps 25%.

set registered_ns [expr {0.65 * $period}]
set ready_ns      [expr {0.60 * $period}]
set strobe_ns     [expr {0.40 * $period}]
set reset_ns      [expr {0.20 * $period}]
set lockup_ns     [expr {0.25 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Refill port
set refill_out [get_ports {fill_req_valid fill_req_addr* fill_req_thread*}]
set refill_in  [get_ports {fill_rsp_thread* fill_rsp_data*}]

set_output_delay {*}$outside -max $registered_ns $refill_out
set_output_delay {*}$outside -min 0.0            $refill_out
set_input_delay  {*}$outside -max $ready_ns      [get_ports fill_req_ready]
set_input_delay  {*}$outside -min 0.0            [get_ports fill_req_ready]
set_input_delay  {*}$outside -max $strobe_ns     [get_ports fill_rsp_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports fill_rsp_valid]
set_input_delay  {*}$outside -max $registered_ns $refill_in
set_input_delay  {*}$outside -min 0.0            $refill_in

# Memory port
set memory_out [get_ports {mem_req_valid mem_req_addr* mem_req_wdata* mem_req_size* mem_req_write mem_req_thread*}]
set memory_in  [get_ports {mem_rsp_thread* mem_rsp_rdata* mem_rsp_status*}]

set_output_delay {*}$outside -max $registered_ns $memory_out
set_output_delay {*}$outside -min 0.0            $memory_out
set_input_delay  {*}$outside -max $ready_ns      [get_ports mem_req_ready]
set_input_delay  {*}$outside -min 0.0            [get_ports mem_req_ready]
set_input_delay  {*}$outside -max $strobe_ns     [get_ports mem_rsp_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports mem_rsp_valid]
set_input_delay  {*}$outside -max $registered_ns $memory_in
set_input_delay  {*}$outside -min 0.0            $memory_in

# Thread commands
set command_in [get_ports {thr_cmd_thread* thr_cmd_start thr_cmd_pc*}]

set_input_delay  {*}$outside -max $strobe_ns     [get_ports thr_cmd_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports thr_cmd_valid]
set_input_delay  {*}$outside -max $registered_ns $command_in
set_input_delay  {*}$outside -min 0.0            $command_in

# Reset
set_input_delay  {*}$outside -max $reset_ns      [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0            [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$outside -max $registered_ns $scan_inputs
set_input_delay  {*}$outside -min 0.0            $scan_inputs
set_output_delay {*}$outside -max $lockup_ns     [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0            [get_ports scan_out*]
