# ------------------------------------------------------------------
# scan_chains.tcl  chain lengths of a stitched netlist
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "scan-chains: $name is not set"
  }
  return [string trim $::env($name)]
}

set top          [setting SCAN_TOP]
set chain_count  8
set result_file  [setting SCAN_RESULT]
set buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set invert_cells {sg13g2_inv_*}
set lockup_cells {sg13g2_dllrq_* sg13g2_dllr_* sg13g2_dlhq_* sg13g2_dlhrq_* sg13g2_dlhr_*}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

foreach lef [setting SCAN_LEFS] {
  read_lef $lef
}
foreach netlist [setting SCAN_NETLISTS] {
  if { ![file readable $netlist] } {
    error "scan-chains: missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

proc master_in { inst patterns } {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return "NULL"
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# The next element of a chain on a net, through buffers and inverters:
# a scan flop's SCD, a lockup latch's D or a scan output port. Each
# element found is {kind object inversions}.
proc chain_elements { net inversions depth } {
  global buffer_cells invert_cells lockup_cells
  set found {}
  if { $net eq "NULL" || $depth > 64 } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if { $pin eq "SCD" } {
      lappend found [list flop $inst $inversions]
    } elseif { $pin eq "D" && [master_in $inst $lockup_cells] } {
      lappend found [list latch $inst $inversions]
    } elseif { [master_in $inst $buffer_cells] } {
      lappend found {*}[chain_elements [output_net $inst X] $inversions [expr {$depth + 1}]]
    } elseif { [master_in $inst $invert_cells] } {
      lappend found {*}[chain_elements [output_net $inst Y] [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Returns {flops inversions flop_names fault}
proc trace_chain { chain } {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm eq "NULL" } {
    return [list 0 0 {} "no port scan_in\[$chain\]"]
  }
  set net        [$bterm getNet]
  set inversions 0
  set flops      {}
  set seen       [dict create]
  while { 1 } {
    set elements [chain_elements $net 0 0]
    if { [llength $elements] != 1 } {
      set where [expr {[llength $flops] ? "after [lindex $flops end]" : "at scan_in\[$chain\]"}]
      return [list [llength $flops] $inversions $flops "[llength $elements] chain loads $where"]
    }
    lassign [lindex $elements 0] kind object step
    set inversions [expr {$inversions + $step}]
    switch $kind {
      port {
        set name [$object getName]
        if { $name ne "scan_out\[$chain\]" } {
          return [list [llength $flops] $inversions $flops "ends at $name"]
        }
        return [list [llength $flops] $inversions $flops ""]
      }
      flop {
        set name [$object getName]
        if { [dict exists $seen $name] } {
          return [list [llength $flops] $inversions $flops "loops at $name"]
        }
        dict set seen $name 1
        lappend flops $name
        set net [output_net $object Q]
      }
      latch {
        set net [output_net $object Q]
      }
    }
  }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    incr scan_flops
  }
}

set stream    [open $result_file w]
set faults    0
set on_chains 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [trace_chain $chain] length inversions flops fault
  incr on_chains $length

  # flops a level, by the instance that holds them
  set parts [dict create]
  foreach flop $flops {
    set level [expr {[string first / $flop] > 0 ? [lindex [split $flop /] 0] : $::top}]
    dict incr parts $level
  }
  set detail [join [lmap {level count} $parts { string cat $level " " $count }] ", "]
  if { $fault ne "" } {
    puts "scan-chains: chain $chain FAIL after $length flops: $fault"
    incr faults
  } else {
    puts "scan-chains: chain $chain length $length inversions $inversions ($detail)"
  }
  puts $stream "chain $chain length $length inversions $inversions fault [expr {$fault ne ""}]"
}
puts $stream "flops $scan_flops on_chains $on_chains"
close $stream

puts "scan-chains: $on_chains of $scan_flops scan flops on the chains"
if { $faults > 0 } {
  error "scan-chains: $faults chains broken"
}
