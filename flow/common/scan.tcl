# ------------------------------------------------------------------
# scan.tcl  swap of flops for their scan twins
# ------------------------------------------------------------------

# plain flop     scan twin
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_twin_of { master_name } {
  if { [info exists ::scan_twin($master_name)] } {
    return $::scan_twin($master_name)
  }
  return ""
}

proc scan_excluded { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Each flop is rebuilt as its twin under the same name, with the same
# nets on its functional pins. SCE takes the scan enable port, and SCD
# the flop's own output until the chains are stitched, so that with
# scan_en low the netlist computes what it computed before.
proc swap_scan_flops { enable_port exclude } {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if { $enable_term eq "NULL" } {
    error "scan enable port $enable_port is missing"
  }
  set enable_net [$enable_term getNet]
  if { $enable_net eq "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin_of [[$inst getMaster] getName]]
    if { $twin ne "" && ![scan_excluded [$inst getName] $exclude] } {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [scan_twin_of [[$inst getMaster] getName]]]
    set nets   {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach { pin net } $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [dict get $nets Q]
  }

  puts "scan: [llength $flops] flops swapped for their scan twins"
  return [llength $flops]
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_net { block name } {
  set term [$block findBTerm $name]
  if { $term eq "NULL" } {
    error "scan port $name is missing"
  }
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc scan_output_net { block inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc scan_reconnect { pin net } {
  if { [$pin getNet] ne "NULL" } {
    $pin disconnect
  }
  $pin connect $net
}

# Orders flops in bands of rows, alternating the direction along x from
# band to band; rising or falling bands.
proc scan_serpentine { flops band rising } {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr { $y / $band }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list [expr { $rising ? $row : -$row }] $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitches every scan flop into one of the chains by location. The flops
# are cut into upright strips of equal count, one strip a chain, and the
# strips are given to the chains in the order of their input pins from
# west to east. Each chain climbs the west half of its strip and comes
# back down the east half, so both of its ends lie near the port edge.
# A lockup latch after the last flop, open while its clock is low, holds
# the chain's output through the high phase, so the next segment outside
# may be clocked late without a hold race. The latch replaces the tie
# that held the scan output low.
proc stitch_scan_chains { chain_count in_port out_port lockup_master tie_master band_rows } {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      lappend flops [concat [scan_center $inst] [list $inst]]
    }
  }
  set flop_count [llength $flops]
  if { $flop_count < $chain_count } {
    error "scan: $flop_count scan flops for $chain_count chains"
  }

  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set term [$block findBTerm "$in_port\[$chain\]"]
    if { $term eq "NULL" } {
      error "scan port $in_port\[$chain\] is missing"
    }
    lappend chains [list [[$term getBBox] xMin] $chain]
  }
  set chains [lsort -integer -index 0 $chains]

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr { $band_rows * $row_height }]
  set lockup [$db findMaster $lockup_master]
  set tie    [$db findMaster $tie_master]

  set flops [lsort -integer -index 0 $flops]
  set first 0
  set report {}
  for { set strip 0 } { $strip < $chain_count } { incr strip } {
    set chain [lindex $chains $strip 1]
    set last  [expr { ($strip + 1) * $flop_count / $chain_count }]
    set members [lrange $flops $first [expr { $last - 1 }]]
    set first $last

    set half  [expr { [llength $members] / 2 }]
    set order [concat [scan_serpentine [lrange $members 0 [expr { $half - 1 }]] $band 1] \
                      [scan_serpentine [lrange $members $half end] $band 0]]

    # scan_in, flops, lockup latch, scan_out
    set previous [scan_port_net $block "$in_port\[$chain\]"]
    set length 0
    set from [scan_center [lindex $order 0]]
    foreach inst $order {
      scan_reconnect [$inst findITerm SCD] $previous
      set previous [scan_output_net $block $inst]
      set to [scan_center $inst]
      set length [expr { $length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
      set from $to
    }

    set tail  [lindex $order end]
    set clock [[$tail findITerm CLK] getNet]
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
    set high  [odb::dbInst_create $block $tie "scan_lockup_tie_$chain"]
    set high_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
    [$high findITerm L_HI] connect $high_net
    [$latch findITerm RESET_B] connect $high_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock

    set out_net [scan_port_net $block "$out_port\[$chain\]"]
    foreach pin [$out_net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
        if { ![string match sg13g2_tielo* [[$driver getMaster] getName]] } {
          error "scan: $out_port\[$chain\] is driven by [$driver getName], not by a tie"
        }
        odb::dbInst_destroy $driver
      }
    }
    [$latch findITerm Q] connect $out_net

    lassign [$tail getLocation] x y
    foreach inst [list $latch $high] {
      $inst setOrient [$tail getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }

    lappend report [list $chain [llength $order] [expr { $length / double([$block getDbUnitsPerMicron]) }] \
                         [[lindex $order 0] getName] [$tail getName]]
  }
  return $report
}
