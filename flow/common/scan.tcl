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
