# ------------------------------------------------------------------
# scan_netlist.tcl  patched netlist with the routed chains and port buffers
# ------------------------------------------------------------------
#
# The netlist update of the ECO stage compares registers, macros and
# ports, and never changes a net that the flow holds, so the patched
# synthesis must carry the routed database's scan chains and port
# buffers: stripped chains would come back as plain flops, and a new
# driver of an output port would stop the update.

source [file join [file dirname [info script]] .. $::env(FLOW_DESIGN) setup.tcl]

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "eco scan netlist: $name is not set"
  }
  return [string trim $::env($name)]
}

set step [setting ECO_SCAN_STEP]
set map_file [setting ECO_SCAN_MAP]

# ------------------------------------------------------------------
# Chains of the routed database
# ------------------------------------------------------------------

# The register or port behind a net, through the buffers, delay cells
# and inverters that placement and repair put on scan and clock nets;
# the last field counts the inverters passed.
proc source_of { net } {
  set inverted 0
  while { 1 } {
    foreach term [$net getBTerms] {
      if { [$term getIoType] eq "INPUT" } {
        return [list port [$term getName] - [expr { $inverted % 2 }]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      error "eco scan netlist: net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { [string match sg13g2_inv_* $master] } {
      set net [[$inst findITerm A] getNet]
      incr inverted
      continue
    }
    return [list cell [$inst getName] [[$driver getMTerm] getName] [expr { $inverted % 2 }]]
  }
}

if { $step eq "map" } {
  read_kit_libraries
  read_db [setting ECO_BASE_DB]
  set block [ord::get_db_block]

  set flops {}
  set lockups {}
  set outputs {}
  set block_inputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      lappend flops [list [$inst getName] $master [source_of [[$inst findITerm SCD] getNet]]]
    } elseif { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { [string match "$scan_in_port\\\[*" $pin] && [$iterm getNet] ne "NULL" } {
          lappend block_inputs [list [$inst getName] $pin [source_of [$iterm getNet]]]
        }
      }
    } elseif { [info exists lockup_master] && $master eq $lockup_master } {
      lappend lockups [list [$inst getName] \
        [source_of [[$inst findITerm D] getNet]] \
        [source_of [[$inst findITerm GATE_N] getNet]] \
        [source_of [[$inst findITerm RESET_B] getNet]] \
        [[[$inst findITerm RESET_B] getNet] getName]]
    }
  }
  for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
    set term [$block findBTerm "$scan_out_port\[$chain\]"]
    lappend outputs [list $chain [source_of [$term getNet]]]
  }

  # the buffer next to each port
  set port_buffers {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      if { ([$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal]) ||
           ([$term getIoType] eq "INPUT" && [$iterm isInputSignal]) } {
        lappend port_buffers [list [$term getName] [$term getIoType] [$inst getName] [[$inst getMaster] getName]]
      }
    }
  }

  set channel [open $map_file w]
  puts $channel "# scan chains of [setting ECO_BASE_DB]; written by flow/eco/scan_netlist.tcl"
  puts $channel [list set scan_flops $flops]
  puts $channel [list set scan_lockups $lockups]
  puts $channel [list set scan_outputs $outputs]
  puts $channel [list set scan_block_inputs $block_inputs]
  puts $channel [list set port_buffers $port_buffers]
  close $channel
  puts "eco scan netlist: [llength $flops] scan flops, [llength $lockups] lockup latches, [llength $block_inputs] scan inputs of blocks, [llength $port_buffers] port buffers"
  exit
}

# ------------------------------------------------------------------
# Patched synthesis with the same chains
# ------------------------------------------------------------------

if { $step ne "netlist" } {
  error "eco scan netlist: ECO_SCAN_STEP is map or netlist, not $step"
}

source $map_file
read_kit_lefs
read_kit_libraries
read_verilog [setting ECO_NETLIST]
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco scan netlist: the patched synthesis has no cell $name"
  }
  return $inst
}

# net of an output pin or an input port, through an inverter where the
# routed path inverts
set inverters 0
proc net_of { source } {
  set block [ord::get_db_block]
  lassign $source kind name pin inverted
  if { $kind eq "port" } {
    set term [$block findBTerm $name]
    if { $term eq "NULL" } {
      error "eco scan netlist: no port $name"
    }
    set net [$term getNet]
  } else {
    set net [[[inst_named $name] findITerm $pin] getNet]
  }
  if { $net eq "NULL" } {
    error "eco scan netlist: $source drives no net"
  }
  if { $inverted } {
    set name "eco_scan_inverter_[incr ::inverters]"
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] $name]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_y"]
    [$inverter findITerm Y] connect $net
  }
  return $net
}

# The scan outputs lose the constant drivers that the RTL gives them.
foreach entry $scan_outputs {
  set net [[$block findBTerm "$scan_out_port\[[lindex $entry 0]\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

# A flop that the patched RTL no longer has leaves its chain: what it
# fed takes its own scan source.
set kept {}
set dropped [dict create]
foreach entry $scan_flops {
  lassign $entry name master source
  if { [$block findInst $name] eq "NULL" } {
    dict set dropped $name $source
  } else {
    lappend kept $entry
  }
}
proc through_dropped { source } {
  while { [lindex $source 0] eq "cell" && [dict exists $::dropped [lindex $source 1]] } {
    set source [dict get $::dropped [lindex $source 1]]
  }
  return $source
}
set scan_flops [lmap entry $kept { lreplace $entry 2 2 [through_dropped [lindex $entry 2]] }]
set scan_lockups [lmap entry $scan_lockups { lreplace $entry 1 1 [through_dropped [lindex $entry 1]] }]
set scan_outputs [lmap entry $scan_outputs { lreplace $entry 1 1 [through_dropped [lindex $entry 1]] }]
set scan_block_inputs [lmap entry $scan_block_inputs { lreplace $entry 2 2 [through_dropped [lindex $entry 2]] }]
if { [dict size $dropped] > 0 } {
  puts "eco scan netlist: [dict size $dropped] flops of the chains are gone from the patched synthesis: [join [dict keys $dropped] { }]"
}

# Flops take the routed master, scan enable from the port, and scan
# data from the register that feeds them in the routed chains.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach entry $scan_flops {
  lassign $entry name master source
  set inst [inst_named $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach { pin net } $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}
foreach entry $scan_flops {
  lassign $entry name master source
  [[inst_named $name] findITerm SCD] connect [net_of $source]
}

# lockup latches, their ties, and the scan outputs
foreach entry $scan_lockups {
  lassign $entry name data clock reset reset_net
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
  [$latch findITerm D] connect [net_of $data]
  [$latch findITerm GATE_N] connect [net_of $clock]
  set tie [odb::dbInst_create $block [$db findMaster $tie_high_master] [lindex $reset 1]]
  set high [odb::dbNet_create $block $reset_net]
  [$tie findITerm [lindex $reset 2]] connect $high
  [$latch findITerm RESET_B] connect $high
}

# A scan output port moves to the net of its routed source; a new
# lockup latch takes the port's net instead.
foreach entry $scan_outputs {
  lassign $entry chain source
  set term [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [$term getNet]
  lassign $source kind name pin
  set iterm [[inst_named $name] findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect $net
  } elseif { [$iterm getNet] ne $net } {
    $term disconnect
    $term connect [$iterm getNet]
  }
}

# scan inputs of blocks, from their routed sources
set moved_inputs 0
foreach entry $scan_block_inputs {
  lassign $entry name pin source
  set iterm [[inst_named $name] findITerm $pin]
  set net [net_of $source]
  if { [$iterm getNet] ne $net } {
    $iterm disconnect
    $iterm connect $net
    incr moved_inputs
  }
}

# Port buffers come back between each port and the logic, under their
# routed names. A port whose net holds another port keeps its net.
set buffered 0
foreach entry $port_buffers {
  lassign $entry port direction name master
  set term [$block findBTerm $port]
  set net [$term getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] != 1 || [$block findInst $name] ne "NULL" } {
    continue
  }
  set inner [odb::dbNet_create $block "${name}_eco_net"]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm $pin] connect $inner
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $direction eq "OUTPUT" } {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr buffered
}

write_verilog [setting ECO_SCAN_NETLIST]
puts "eco scan netlist: $swapped flops with their routed chains, [llength $scan_lockups] lockup latches, $inverters inverters, $moved_inputs block scan inputs moved, $buffered port buffers"
