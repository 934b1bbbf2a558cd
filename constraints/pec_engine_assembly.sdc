# ------------------------------------------------------------------
# pec_engine_assembly.sdc  engine sign-off budgets of each assembly
# ------------------------------------------------------------------

# The engine's own constraints, with the loads that the top of each
# assembly gives the request outputs (ENGINE_ASSEMBLY: closed, the closed
# cluster, or eco, the hand-off cluster), and every port budget counted
# from the slow corner's mean clock arrival in any session. The figures
# are derived in *pec_cluster integration notes*, section 4.2. Loads come
# first, since every delay counts from the mean clock arrival.
source [file join [file dirname [info script]] pec_engine.sdc]

if {![info exists ::env(ENGINE_ASSEMBLY)]} {
    error "pec_engine_assembly.sdc: ENGINE_ASSEMBLY is not set (closed or eco)"
}
set assembly $::env(ENGINE_ASSEMBLY)

# ------------------------------------------------------------------
# Loads and shares by assembly
# ------------------------------------------------------------------

# output group and the load (pF) that the assembly's top gives it
set output_loads {
    closed {
        {fill_req_valid}   0.100
        {fill_req_addr*}   0.200
        {fill_req_thread*} 0.030
        {mem_req_valid}    0.120
    }
    eco {
        {fill_req_valid}   0.150
        {fill_req_addr*}   0.320
        {fill_req_thread*} 0.070
        {mem_req_valid}    0.120
    }
}
if {![dict exists $output_loads $assembly]} {
    error "pec_engine_assembly.sdc: unknown assembly $assembly"
}

foreach {ports load} [dict get $output_loads $assembly] {
    set_load $load [get_ports $ports]
}

# ------------------------------------------------------------------
# Reference of the port budgets
# ------------------------------------------------------------------

# Sign-off times one corner a session and counts every budget from the
# register nearest the mean clock arrival. A session with several
# corners (an ECO stage) would get the register that suits all of them,
# which on the ECO'd engine sat 0.2 ns ahead of the slow corner's mean,
# so that stage read the outputs 0.2 ns late and fill_req_ready 0.2 ns
# early. There the reference is the register nearest the mean of the
# late arrivals, those of the slow corner.
set outside [at_mean_arrival clk]
if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            lappend arrivals [list $arrival $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]
    set outside [list -clock clk -reference_pin $nearest]
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every budget of the engine's constraints again, from that reference.
# The request outputs' shares of each assembly follow in
# pec_engine_shares.sdc, which sign-off reads after this file.
set_output_delay {*}$outside -max $registered_ns $refill_out
set_output_delay {*}$outside -min 0.0            $refill_out
set_input_delay  {*}$outside -max $ready_ns      [get_ports fill_req_ready]
set_input_delay  {*}$outside -min 0.0            [get_ports fill_req_ready]
set_input_delay  {*}$outside -max $strobe_ns     [get_ports fill_rsp_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports fill_rsp_valid]
set_input_delay  {*}$outside -max $registered_ns $refill_in
set_input_delay  {*}$outside -min 0.0            $refill_in

set_output_delay {*}$outside -max $registered_ns $memory_out
set_output_delay {*}$outside -min 0.0            $memory_out
set_input_delay  {*}$outside -max $ready_ns      [get_ports mem_req_ready]
set_input_delay  {*}$outside -min 0.0            [get_ports mem_req_ready]
set_input_delay  {*}$outside -max $strobe_ns     [get_ports mem_rsp_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports mem_rsp_valid]
set_input_delay  {*}$outside -max $registered_ns $memory_in
set_input_delay  {*}$outside -min 0.0            $memory_in

set_input_delay  {*}$outside -max $strobe_ns     [get_ports thr_cmd_valid]
set_input_delay  {*}$outside -min 0.0            [get_ports thr_cmd_valid]
set_input_delay  {*}$outside -max $registered_ns $command_in
set_input_delay  {*}$outside -min 0.0            $command_in

set_input_delay  {*}$outside -max $reset_ns      [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0            [get_ports rst_n]

set_input_delay  {*}$outside -max $registered_ns $scan_inputs
set_input_delay  {*}$outside -min 0.0            $scan_inputs
set_output_delay {*}$outside -max $lockup_ns     [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0            [get_ports scan_out*]

# ------------------------------------------------------------------
# Memory ready by assembly
# ------------------------------------------------------------------

# The closed top brings mem_req_ready to the engines' pins 0.74 ns
# ahead of the plan's 0.60 share, so the hand-off engine takes the
# ready at 0.55 of the period, which its request slots' round robin
# needs behind the ready.
set ready_shares {
    closed 0.60
    eco    0.55
}
set_input_delay {*}$outside -max [expr {[dict get $ready_shares $assembly] * $period}] [get_ports mem_req_ready]

# ------------------------------------------------------------------
# Request outputs in a session of several corners
# ------------------------------------------------------------------

# Such a session (the engine's ECO stage) times an output's reference
# register on its early clock where sign-off takes the late one, 0.14 ns
# apart on the ECO'd engine, so it reads the request outputs that much
# later than sign-off does. It gets the hand-off top's share less that
# difference, 0.83 for 0.845 (pec_engine_shares.sdc), so that its repair
# works on them as sign-off will judge them.
set stage_shares {
    closed {}
    eco {
        {fill_req_valid fill_req_addr* fill_req_thread*} 0.83
    }
}
if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    foreach {ports share} [dict get $stage_shares $assembly] {
        set_output_delay {*}$outside -max [expr {$share * $period}] [get_ports $ports]
    }
}
