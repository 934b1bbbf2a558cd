# ------------------------------------------------------------------
# pec_engine_shares.sdc  request output shares of each assembly
# ------------------------------------------------------------------

# Read after pec_engine_assembly.sdc, whose reference ($outside), period
# and assembly it uses. The request outputs feed the top's grant logic
# and bank address in the same cycle, so the top of each assembly takes
# more of the period than the registered 65% (*pec_cluster integration
# notes*, section 4.2). The ECO stage of the engine reads the assembly's
# loads but not these shares, so that they can follow the top.

# ------------------------------------------------------------------
# Shares by assembly
# ------------------------------------------------------------------

# output group, top's share of the period (output delay)
set output_shares {
    closed {
        {fill_req_valid}   0.76
        {fill_req_addr*}   0.78
        {fill_req_thread*} 0.65
        {mem_req_valid}    0.76
    }
    eco {
        {fill_req_valid}   0.845
        {fill_req_addr*}   0.845
        {fill_req_thread*} 0.845
        {mem_req_valid}    0.80
    }
}

# output group, time (ns) that the engine keeps it after the mean clock
# arrival, as a negative minimum output delay
set output_holds {
    closed {}
    eco {
        {scan_out*}        0.10
    }
}

if {![dict exists $output_shares $assembly]} {
    error "pec_engine_shares.sdc: unknown assembly $assembly"
}

# ------------------------------------------------------------------
# Request outputs
# ------------------------------------------------------------------

foreach {ports share} [dict get $output_shares $assembly] {
    set_output_delay {*}$outside -max [expr {$share * $period}] [get_ports $ports]
}
foreach {ports hold} [dict get $output_holds $assembly] {
    set_output_delay {*}$outside -min [expr {-$hold}] [get_ports $ports]
}
