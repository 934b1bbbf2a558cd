# ------------------------------------------------------------------
# procs.tcl  netlist update, scan and routing of an ECO stage
# ------------------------------------------------------------------

proc eco_setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "$::eco_label: $name is not set"
  }
  return [string trim $::env($name)]
}

proc say { text } {
  puts "$::eco_label: $text"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# ------------------------------------------------------------------
# Cells as they stand
# ------------------------------------------------------------------

# ::original: name -> master, location, orientation, status
# ::original_pins: instance/pin -> net
proc record_cells {} {
  set ::original [dict create]
  set ::original_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_fill* $master] } {
      continue
    }
    set name [$inst getName]
    dict set ::original $name [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict set ::original_pins $name/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  set ::touched  [dict create]
  set ::replaced [dict create]
}

# nets whose wires are routed again, and old cells that are placed again
proc touch { net } {
  if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
    dict set ::touched [$net getName] 1
  }
}

proc touch_cell { inst } {
  dict set ::replaced [$inst getName] 1
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ------------------------------------------------------------------
# Netlist update
# ------------------------------------------------------------------

# The layout tool's netlist update (from the tool layer) keeps every
# cell that still serves, and places the new ones near their
# connections. Old cells are locked for it, and any
# that it moves or resizes goes back; cells in keep_moved and
# keep_resized keep what an earlier step of the stage gave them.
# Sets ::added, ::removed, ::new_registers and ::update_nets.
proc update_from_netlist { netlist keep_moved keep_resized } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  foreach name [dict keys $::original] {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] ni { FIXED } } {
      $inst setPlacementStatus LOCKED
    }
  }
  # Port buffers and port nets are held by the flow, but the ECO may give
  # a buffer another input: they are let go for the update and held
  # again after it, and each buffer must still sit on its port.
  # At the top, repair left the input buffers and delay cells of the
  # ports free, so those are held the same way where the stage asks.
  set port_cells {}
  set port_nets {}
  set free_repeaters [expr { [info exists ::eco_port_repeaters] && $::eco_port_repeaters }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![$inst isDoNotTouch] && !($free_repeaters && ([is_repeater $master] || [string match sg13g2_dlygate* $master])) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getSigType] ni { POWER GROUND } } {
        lappend port_cells [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $inst setDoNotTouch 0
        if { [$net isDoNotTouch] } {
          foreach term [$net getBTerms] {
            lappend port_nets [$term getName]
          }
          $net setDoNotTouch 0
        }
      }
    }
  }

  set hook [tool_options PNR_ECO_UPDATE]
  if { $hook eq "" } {
    error "$::eco_label: the tool layer names no netlist update (PNR_ECO_UPDATE)"
  }
  source $hook
  set ::update_nets [eco_netlist_update $netlist]
  say "update: $::update_nets nets with other pins"
  # A port buffer that the update took out comes back in its place,
  # between the port and the logic that the update hung on the port.
  set rebuilt 0
  foreach entry $port_cells {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" && $net ne "NULL" } {
      lassign [dict get $::original $name] master x y orient status
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      set suffix 0
      while { [$block findNet "${name}_logic_$suffix"] ne "NULL" } {
        incr suffix
      }
      set inner [odb::dbNet_create $block "${name}_logic_$suffix"]
      set output [expr { [[$net getBTerms] getIoType] eq "OUTPUT" }]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if { [string match sg13g2_antenna* [[$cell getMaster] getName]] || ($output != [$iterm isOutputSignal]) } {
          continue
        }
        set cell_pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$cell findITerm $cell_pin] connect $inner
      }
      [$inst findITerm $pin] connect $net
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] eq "NULL" && [$iterm getSigType] ni { POWER GROUND } } {
          $iterm connect $inner
        }
      }
      touch $net
      touch $inner
      incr rebuilt
    }
    if { $inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $net_name } {
      error "$::eco_label: the update took port cell $name off $net_name"
    }
    $inst setDoNotTouch 1
  }
  if { $rebuilt > 0 } {
    say "update: $rebuilt port buffers put back between their ports and the new logic"
  }
  # A port buffer that stayed may find new logic hung on its input's port
  # net beside it, which then loads the port ahead of the buffer. The new
  # inputs get a buffer of their own on the port net, beside the old one,
  # so that the old buffer keeps its loads and the port one more pin.
  set branched 0
  foreach entry $port_cells {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if { $inst eq "NULL" || $net eq "NULL" || ![is_repeater [[$inst getMaster] getName]] } {
      continue
    }
    if { [[$net getBTerms] getIoType] ne "INPUT" || ![[$inst findITerm $pin] isInputSignal] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if { $cell ne $inst && ![dict exists $::original [$cell getName]] && [$iterm isInputSignal] } {
        lappend loads [list $cell [[$iterm getMTerm] getName]]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set suffix 0
    while { [$block findInst "${name}_branch$suffix"] ne "NULL" || [$block findNet "${name}_branch${suffix}_net"] ne "NULL" } {
      incr suffix
    }
    set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${name}_branch$suffix"]
    set branch_net [odb::dbNet_create $block "${name}_branch${suffix}_net"]
    $branch setOrient [$inst getOrient]
    $branch setLocation {*}[$inst getLocation]
    $branch setPlacementStatus PLACED
    foreach load $loads {
      lassign $load cell cell_pin
      [$cell findITerm $cell_pin] disconnect
      [$cell findITerm $cell_pin] connect $branch_net
    }
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $branch_net
    touch $net
    touch $branch_net
    incr branched [llength $loads]
  }
  if { $branched > 0 } {
    say "update: $branched new inputs on port nets moved behind buffers of their own"
  }
  foreach name $port_nets {
    set net [[$block findBTerm $name] getNet]
    if { $net ne "NULL" } {
      $net setDoNotTouch 1
    }
  }

  # The update may give a new cell the name of an old one that it took
  # out. Such a cell, of another function, takes a name of its own, so
  # that the old one counts as removed and the new one as added.
  set renamed 0
  dict for { name entry } $::original {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    regsub {_[0-9]+$} [lindex $entry 0] {} old_function
    regsub {_[0-9]+$} [[$inst getMaster] getName] {} new_function
    if { $old_function ne $new_function } {
      set suffix 0
      while { [$block findInst "${name}_eco$suffix"] ne "NULL" } {
        incr suffix
      }
      $inst rename "${name}_eco$suffix"
      incr renamed
    }
  }
  if { $renamed > 0 } {
    say "update: $renamed new cells took the name of an old one and were renamed"
  }

  set restored 0
  set ::removed {}
  dict for { name entry } $::original {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend ::removed [list $name [lindex $entry 0]]
      continue
    }
    lassign $entry master x y orient status
    if { $name ni $keep_resized && [[$inst getMaster] getName] ne $master } {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
    if { $name ni $keep_moved && [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
    $inst setPlacementStatus $status
  }
  say "update: [llength $::removed] cells removed, $restored old cells put back in size or place"

  # pins that changed their net
  dict for { key net_name } $::original_pins {
    set slash [string last / $key]
    set inst [$block findInst [string range $key 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      touch [$block findNet $net_name]
      continue
    }
    set iterm [$inst findITerm [string range $key [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" } {
      touch [$block findNet $net_name]
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne $net_name } {
      touch $net
      touch [$block findNet $net_name]
    }
  }

  set ::added {}
  set ::new_registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::original $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
      lappend ::added $name
      $inst setPlacementStatus PLACED
      touch_cell $inst
      if { [scan_twin_of [[$inst getMaster] getName]] ne "" } {
        lappend ::new_registers $name
      }
    }
  }
  say "update: [llength $::added] cells added, [llength $::new_registers] of them registers"
}

# New registers become scan flops under their own names, in place;
# returns the new instances.
proc swap_new_registers { names } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set twins {}
  foreach name $names {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set master [$db findMaster [scan_twin_of [[$inst getMaster] getName]]]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach { pin net } $nets {
      [$twin findITerm $pin] connect $net
    }
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    lappend twins $twin
  }
  return $twins
}

# ------------------------------------------------------------------
# Starting places of new cells
# ------------------------------------------------------------------

# The update places each new cell near one of its connections, so a
# chain of new gates can zigzag across hundreds of microns. Each new cell
# goes to the median of the cells it connects to, over a few rounds, so
# that chains of new cells follow their ends; nets of more than 24 pins
# and clock nets do not pull.
proc place_new_at_median { names rounds } {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
      lappend insts $inst
    }
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [llength [$net getITerms]] > 24 } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] ne $inst } {
            lassign [center [$other getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach term [$net getBTerms] {
          set box [$term getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      if { [llength $xs] == 0 } {
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set middle [expr { [llength $xs] / 2 }]
      set master [$inst getMaster]
      $inst setLocation [expr { [lindex $xs $middle] - [$master getWidth] / 2 }] [expr { [lindex $ys $middle] - [$master getHeight] / 2 }]
    }
  }
}

# ------------------------------------------------------------------
# Clock leaves of new registers
# ------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater { master } {
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] }]
}

# Nets of a clock tree below its root net, each with the number of
# inverters passed from the root.
proc tree_nets { net parity } {
  set found [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [is_repeater $master] } {
      set output [driver_of_inst $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend found {*}[tree_nets [$output getNet] [expr { ($parity + [string match sg13g2_inv_* $master]) % 2 }]]
      }
    }
  }
  return $found
}

proc driver_of_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A net of a clock tree whose sinks are all standard cells and hold a
# flop or a clock gate: a leaf of the registers, not a trunk to macros.
proc register_leaf { net } {
  set has_flop 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      return 0
    }
    if { [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]] } {
      set has_flop 1
    }
  }
  return $has_flop
}

proc sink_count { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  return $sinks
}

# The netlist update hangs a new register on a leaf of the right clock,
# which may then drive more sinks than Liberty's fanout limit. The new
# registers of such a leaf move to a new leaf buffer, a twin of the
# leaf's own driver on the same parent net, placed among them, so that
# they reach the clock as the leaf's sinks do. Where the parent net has
# no room either, each moves to the leaf of the same clock and polarity
# with room left whose driver lies nearest. Returns the new buffers.
proc place_new_clock_pins { insts limit } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" } {
      continue
    }
    set leaf [$clock getNet]
    if { $leaf eq "NULL" } {
      continue
    }
    set driver [driver_of $leaf]
    if { [sink_count $leaf] > $limit } {
      dict lappend groups [$leaf getName] $inst
    } elseif { ![register_leaf $leaf] } {
      # a trunk net, which reaches the macros early
      place_on_nearest_leaf $inst $limit
    } elseif { [info exists ::eco_clock_reach] && $driver ne "NULL" && [is_repeater [[[$driver getInst] getMaster] getName]]
               && [manhattan [center $inst] [center [$driver getInst]]] > $::eco_clock_reach * $::dbu } {
      # a leaf far away, whose wire would slow every sink of it
      place_on_nearest_leaf $inst $limit
    }
  }
  set buffers {}
  dict for { leaf_name members } $groups {
    set leaf [$block findNet $leaf_name]
    set driver [driver_of $leaf]
    set parent "NULL"
    if { $driver ne "NULL" && [is_repeater [[[$driver getInst] getMaster] getName]] } {
      set parent [[[$driver getInst] findITerm A] getNet]
    } elseif { [llength $members] == [sink_count $leaf] } {
      # a new clock of new registers, from a new gate: a tree of its own
      lappend buffers {*}[buffer_new_clock $leaf $limit]
      continue
    }
    if { $parent ne "NULL" && [sink_count $parent] < $limit } {
      while { [llength $members] > 0 } {
        set part [lrange $members 0 [expr { $limit - 1 }]]
        set members [lrange $members $limit end]
        set index [llength $buffers]
        while { [$block findInst "eco_clkbuf_$index"] ne "NULL" } {
          incr index
        }
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "eco_clkbuf_$index"]
        set net [odb::dbNet_create $block "eco_clknet_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [driver_of_inst $buffer] connect $net
        set sx 0
        set sy 0
        foreach inst $part {
          set pin [$inst findITerm CLK]
          $pin disconnect
          $pin connect $net
          lassign [center $inst] x y
          incr sx $x
          incr sy $y
        }
        $buffer setLocation [expr { $sx / [llength $part] }] [expr { $sy / [llength $part] }]
        $buffer setPlacementStatus PLACED
        touch $parent
        touch $leaf
        touch_cell $buffer
        lappend buffers $buffer
        say [format "clock: %d new registers of %s to %s, a %s beside %s" \
               [llength $part] $leaf_name [$buffer getName] [[$buffer getMaster] getName] [[$driver getInst] getName]]
      }
      continue
    }
    foreach inst $members {
      place_on_nearest_leaf $inst $limit
    }
  }
  return $buffers
}

# A new gated clock with more sinks than the limit gets one buffer for
# each group of sinks, the groups cut in halves across their longer side
# until each fits.
proc split_sinks { pins limit } {
  if { [llength $pins] <= $limit } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr { $wide ? $x : $y }] $pin]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

proc buffer_new_clock { net limit } {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  set buffers {}
  foreach group [split_sinks $pins $limit] {
    set index 0
    while { [$block findInst "eco_clkbuf_$index"] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_master] "eco_clkbuf_$index"]
    set leaf [odb::dbNet_create $block "eco_clknet_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [driver_of_inst $buffer] connect $leaf
    set sx 0
    set sy 0
    foreach pin $group {
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      $pin disconnect
      [$inst findITerm $name] connect $leaf
      lassign [center $inst] x y
      incr sx $x
      incr sy $y
    }
    $buffer setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
    $buffer setPlacementStatus PLACED
    touch_cell $buffer
    lappend buffers $buffer
  }
  touch $net
  say "clock: [llength $pins] sinks of the new clock [$net getName] on [llength $buffers] buffers ($::clock_buffer_master)"
  return $buffers
}

proc place_on_nearest_leaf { inst limit } {
  set pin [$inst findITerm CLK]
  set leaf [$pin getNet]
  # root of the tree: the first driver that is no repeater
  set net $leaf
  set parity 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set parity [expr { ($parity + [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]) % 2 }]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set here [center $inst]
  set best ""
  foreach entry [tree_nets $net 0] {
    lassign $entry candidate candidate_parity
    if { $candidate_parity != $parity || $candidate eq $leaf || [sink_count $candidate] >= $limit } {
      continue
    }
    set driver [driver_of $candidate]
    if { $driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { ![register_leaf $candidate] } {
      continue
    }
    set distance [manhattan $here [center [$driver getInst]]]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $candidate]
    }
  }
  if { $best eq "" } {
    error "$::eco_label: no clock leaf with room for [$inst getName] on [$leaf getName] ([sink_count $leaf] sinks), tree of [$net getName]"
  }
  touch $leaf
  $pin disconnect
  $pin connect [lindex $best 1]
  touch [lindex $best 1]
  say [format "clock: %s from %s (%d sinks) to %s, driver %.1f um away" \
         [$inst getName] [$leaf getName] [sink_count $leaf] [[lindex $best 1] getName] [expr { [lindex $best 0] / $::dbu }]]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Scan loads reached from a net through the buffers, delay cells and
# inverters that placement and repair put on the chains: a flop's SCD,
# or the D pin of a lockup latch.
proc chain_next { net } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend found {*}[chain_next [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_inv_* $master] } {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
    } elseif { ([string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD") ||
               ([info exists ::lockup_master] && $master eq $::lockup_master && [[$iterm getMTerm] getName] eq "D") } {
      lappend found $iterm
    }
  }
  return $found
}

# Flops of each chain in order, from each of the start nets to a lockup
# latch or to the end of the chain.
proc trace_chains { starts } {
  set chains {}
  foreach net $starts {
    set flops {}
    while { 1 } {
      set next [chain_next $net]
      if { [llength $next] == 0 } {
        break
      }
      if { [llength $next] != 1 } {
        error "$::eco_label: a scan chain has [llength $next] loads after [llength $flops] flops"
      }
      set inst [[lindex $next 0] getInst]
      if { [info exists ::lockup_master] && [[$inst getMaster] getName] eq $::lockup_master } {
        break
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# New registers join the chains so that the chains end within one flop
# of each other: each chain takes up to the mean length, and the chains
# left over one more. Of all registers, chains and places still open,
# the one that adds the least wire is taken first, between two
# neighbours; a chain's last flop stays last, so that its lockup latch
# or port keeps its place.
# A buffer beside a flop drives one scan input from the flop's output.
proc scan_hop_buffer { driver scan_in } {
  set block [ord::get_db_block]
  set suffix 0
  while { [$block findInst "scan_hop_$suffix"] ne "NULL" || [$block findNet "scan_hop_${suffix}_net"] ne "NULL" } {
    incr suffix
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_hop_$suffix"]
  set net [odb::dbNet_create $block "scan_hop_${suffix}_net"]
  $buffer setOrient [$driver getOrient]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [[$driver findITerm Q] getNet]
  $scan_in disconnect
  $scan_in connect $net
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  touch $output
  touch $net
  lappend ::scan_hop_buffers [$buffer getName]
  say [format "scan: %s drives the scan input of %s from beside %s" [$buffer getName] [[$scan_in getInst] getName] [$driver getName]]
}

proc stitch_registers { insts starts } {
  set lengths [lmap chain [trace_chains $starts] { llength $chain }]
  set total [llength $insts]
  foreach length $lengths {
    incr total $length
  }
  set chains [llength $lengths]
  set base [expr { $total / $chains }]
  set extra [expr { $total % $chains }]
  foreach length $lengths {
    if { $length > $base + ($extra > 0) } {
      error "$::eco_label: a scan chain of $length flops is over the mean of $base"
    }
  }
  # Chains stay balanced, so a new flop may join a chain across the
  # block. Where a stage sets ::eco_scan_buffer_um, a hop of the chain
  # longer than that gets a buffer beside its driver, so that the scan
  # wire does not load the flop's functional output.
  set hop_limit [expr { [info exists ::eco_scan_buffer_um] ? $::eco_scan_buffer_um * $::dbu : 0 }]
  set left $insts
  while { [llength $left] > 0 } {
    set flops_of [trace_chains $starts]
    set best ""
    foreach inst $left {
      set here [center $inst]
      for { set chain 0 } { $chain < $chains } { incr chain } {
        set flops [lindex $flops_of $chain]
        if { [llength $flops] > $base || ([llength $flops] == $base && $extra == 0) } {
          continue
        }
        for { set i 0 } { $i + 1 < [llength $flops] } { incr i } {
          set a [center [lindex $flops $i]]
          set b [center [lindex $flops [expr { $i + 1 }]]]
          set cost [expr { [manhattan $a $here] + [manhattan $here $b] - [manhattan $a $b] }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $inst $chain $i]
          }
        }
      }
    }
    if { $best eq "" } {
      error "$::eco_label: no place in a scan chain for [llength $left] registers"
    }
    lassign $best cost inst chain i
    set flops [lindex $flops_of $chain]
    if { [llength $flops] == $base } {
      incr extra -1
    }
    set before [lindex $flops $i]
    set after  [lindex $flops [expr { $i + 1 }]]
    set scan_in [$after findITerm SCD]
    set net [$scan_in getNet]
    touch $net
    $scan_in disconnect
    [$inst findITerm SCD] connect $net
    set output [[$inst findITerm Q] getNet]
    $scan_in connect $output
    touch $output
    set enable [[$before findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    touch $enable
    say [format "scan: %s joins chain %d (%d flops, now %d) between %s and %s, %.1f um more wire" \
           [$inst getName] $chain [llength $flops] [expr { [llength $flops] + 1 }] [$before getName] [$after getName] \
           [expr { $cost / $::dbu }]]
    if { $hop_limit > 0 } {
      foreach { driver load } [list $before $inst $inst $after] {
        if { [manhattan [center $driver] [center $load]] > $hop_limit } {
          scan_hop_buffer $driver [$load findITerm SCD]
        }
      }
    }
    set left [lsearch -all -inline -not -exact $left $inst]
  }
}

# ------------------------------------------------------------------
# Placement and repair with the old cells held
# ------------------------------------------------------------------

# Every old cell stays where it stands, but those placed again.
proc lock_old_cells { lock } {
  set block [ord::get_db_block]
  foreach name [dict keys $::original] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set status [lindex [dict get $::original $name] 4]
    if { $lock && ![dict exists $::replaced $name] } {
      if { $status ni { FIXED } } {
        $inst setPlacementStatus LOCKED
      }
    } elseif { $lock } {
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus $status
    }
  }
}

proc place_cells {} {
  lock_old_cells 1
  detailed_placement
  lock_old_cells 0
}

# Unchanged cells keep their size and place, and nets that the ECO did
# not touch keep their loads, so a repair sizes and buffers the new
# logic and its nets only. Left free, the repair buffered old paths all
# over the engine that were under its margin before the ECO.
proc hold_old_cells { hold } {
  set block [ord::get_db_block]
  if { $hold } {
    set ::held {}
    set ::held_nets {}
    foreach name [dict keys $::original] {
      set inst [$block findInst $name]
      if { $inst ne "NULL" && ![$inst isDoNotTouch] } {
        lappend ::held $inst
        $inst setDoNotTouch 1
      }
    }
    foreach net [$block getNets] {
      if { ![$net isDoNotTouch] && ![dict exists $::touched [$net getName]] && [$net getSigType] ni { POWER GROUND } } {
        lappend ::held $net
        lappend ::held_nets [$net getName]
        $net setDoNotTouch 1
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if { [dict exists $::original [$inst getName]] && [lsearch -exact $::held $inst] >= 0 } {
        $inst setDoNotTouch 0
      }
    }
    foreach name $::held_nets {
      set net [$block findNet $name]
      if { $net ne "NULL" } {
        $net setDoNotTouch 0
      }
    }
  }
}

# Where a path still misses setup (or the margin given) with the new
# logic repaired, the old gates on the worst path to each such end may
# be sized in place (not rebuilt, and moved only as far as legalizing
# the new size takes them) and their nets buffered; where an end misses
# hold, the net into it may take a delay cell. Returns the old cells let
# go.
proc release_failing_paths { margin } {
  set block [ord::get_db_block]
  set released {}
  set ::released_nets 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst eq "NULL" || ![dict exists $::original [$inst getName]] || [[$inst getMaster] isBlock]
           || [string match sg13g2_*df* [[$inst getMaster] getName]] || [$inst getName] in $released } {
        continue
      }
      if { [lsearch -exact $::held $inst] >= 0 } {
        $inst setDoNotTouch 0
        if { ![$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED" } {
          $inst setPlacementStatus PLACED
        }
        lappend released [$inst getName]
      }
      if { [get_property $pin direction] eq "output" } {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if { $net ne "NULL" && [$net isDoNotTouch] && [lsearch -exact $::held $net] >= 0 } {
          $net setDoNotTouch 0
          touch $net
          incr ::released_nets
        }
      }
    }
  }
  set nets 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property [lindex [get_property $path points] end] pin]
    set net [$block findNet [get_full_name [get_nets -of_objects $end]]]
    if { $net ne "NULL" && [lsearch -exact $::held $net] >= 0 && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      touch $net
      incr nets
    }
  }
  say "repair: [llength $released] old cells on paths that miss setup may be sized and $::released_nets of their nets buffered, $nets nets into ends that miss hold may be padded"
  return $released
}

# old cells that a repair sized, to be placed again
proc take_resized_cells { names } {
  set block [ord::get_db_block]
  set resized {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [[$inst getMaster] getName] ne [lindex [dict get $::original $name] 0] } {
      touch_cell $inst
      lappend resized $name
    }
  }
  return $resized
}

# cells that are new since the netlist update, touched for routing
proc take_new_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::original $name] && $name ni $::added && $name ni $::repair_cells
         && ![string match sg13g2_fill* [[$inst getMaster] getName]] } {
      lappend ::repair_cells $name
      lappend found $name
    }
  }
  foreach name [concat $::added $::repair_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst ne "NULL" } {
      touch_cell $inst
    }
  }
  return $found
}

proc destroy_touched_wires {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

# Every cell added, removed, moved or resized against the start, fillers
# left out, into eco_changes.txt; returns the counts.
proc write_changes { path start script } {
  set block [ord::get_db_block]
  set now [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_fill* $master] } {
      continue
    }
    dict set now [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  set list_added {}
  set list_removed {}
  set list_moved {}
  set list_resized {}
  dict for { name entry } $::original {
    if { ![dict exists $now $name] } {
      lappend list_removed [list $name [lindex $entry 0]]
      continue
    }
    lassign $entry master x y orient
    lassign [dict get $now $name] master_now x_now y_now orient_now
    if { $master ne $master_now } {
      lappend list_resized [list $name $master $master_now]
    }
    if { $x != $x_now || $y != $y_now || $orient ne $orient_now } {
      lappend list_moved [list $name [expr { $x / $::dbu }] [expr { $y / $::dbu }] [expr { $x_now / $::dbu }] [expr { $y_now / $::dbu }]]
    }
  }
  dict for { name entry } $now {
    if { ![dict exists $::original $name] } {
      lassign $entry master x y
      lappend list_added [list $name $master [expr { $x / $::dbu }] [expr { $y / $::dbu }]]
    }
  }

  set channel [open $path w]
  puts $channel "# ECO changes against $start; written by $script"
  puts $channel "# fillers are left out; locations in um (lower left)"
  puts $channel "added    [llength $list_added]"
  puts $channel "removed  [llength $list_removed]"
  puts $channel "moved    [llength $list_moved]"
  puts $channel "resized  [llength $list_resized]"
  foreach entry [lsort -index 0 $list_added] {
    puts $channel [format "added    %-48s %-22s %10.2f %10.2f" {*}$entry]
  }
  foreach entry [lsort -index 0 $list_removed] {
    puts $channel [format "removed  %-48s %s" {*}$entry]
  }
  foreach entry [lsort -index 0 $list_moved] {
    puts $channel [format "moved    %-48s %10.2f %10.2f -> %10.2f %10.2f" {*}$entry]
  }
  foreach entry [lsort -index 0 $list_resized] {
    puts $channel [format "resized  %-48s %s -> %s" {*}$entry]
  }
  close $channel

  set from_update 0
  foreach entry $list_added {
    if { [lindex $entry 0] in $::added } {
      incr from_update
    }
  }
  say "changes: [llength $list_added] cells added ($from_update from the netlist update, [expr { [llength $list_added] - $from_update }] by repair), [llength $list_removed] removed, [llength $list_moved] moved, [llength $list_resized] resized"
  return [list [llength $list_added] $from_update [llength $list_removed] [llength $list_moved] [llength $list_resized]]
}
