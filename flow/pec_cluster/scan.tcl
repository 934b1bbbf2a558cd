# ------------------------------------------------------------------
# scan.tcl  cluster scan segments after the last engine
# ------------------------------------------------------------------

proc box_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc segment_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# Orders the flops of one segment along x, in columns whose direction in
# y alternates, and gives the order with its own wire length.
proc segment_order { members column } {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set index [expr { $x / $column }]
    lappend keyed [list $index [expr { $index % 2 == 0 ? $y : -$y }] $x $y $inst]
  }
  set order {}
  set length 0
  set previous {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry index along x y inst
    if { $previous ne "" } {
      set length [expr { $length + [segment_distance $previous [list $x $y]] }]
    }
    set previous [list $x $y]
    lappend order [list $x $y $inst]
  }
  return [list $order $length]
}

# Every permutation of a list, for the eight segments and chains.
proc permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# Takes the buffers between the last engine's scan output and the port
# off the design, so that the port can be handed to the segment.
proc free_scan_port { block port_name } {
  set term [$block findBTerm $port_name]
  set net  [$term getNet]
  $term disconnect
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    if { ![$output isOutputSignal] || [[$driver getMaster] isBlock] } {
      break
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each cluster chain runs from scan_in through chain i of the four
# engines in the order of the RTL, and then through one top segment to
# scan_out. The top's scan flops are cut into eight segments by place:
# an upper and a lower half of the spine at the median height, and four
# strips of equal count along x in each half. A segment follows the last
# engine, whose chain ends in a lockup latch that holds through the high
# phase, and it ends at the cluster port, so it needs no latch of its
# own. Segments go to chains, and each is swept in the direction, that
# give the least wire from the engine pin to the port.
proc stitch_cluster_chains { chain_count last_engine in_port out_port column_um } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set column [expr { round($column_um * $dbu) }]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      lappend flops [concat [box_center $inst] [list $inst]]
    }
  }
  set flop_count [llength $flops]
  if { $flop_count < 2 * $chain_count } {
    error "scan: $flop_count scan flops for $chain_count chains"
  }

  # halves at the median height, strips of equal count along x
  set by_height [lsort -integer -index 1 $flops]
  set half_count [expr { $flop_count / 2 }]
  set halves [list [lrange $by_height 0 [expr { $half_count - 1 }]] [lrange $by_height $half_count end]]
  set strips_per_half [expr { $chain_count / 2 }]
  set segments {}
  foreach half $halves {
    set by_x [lsort -integer -index 0 $half]
    set count [llength $by_x]
    set first 0
    for { set strip 0 } { $strip < $strips_per_half } { incr strip } {
      set last [expr { ($strip + 1) * $count / $strips_per_half }]
      lappend segments [segment_order [lrange $by_x $first [expr { $last - 1 }]] $column]
      set first $last
    }
  }

  # pins of the last engine and ports
  set engine [$block findInst $last_engine]
  if { $engine eq "NULL" } {
    error "scan: no instance $last_engine"
  }
  set entries {}
  set exits   {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set pin  [$engine findITerm "$out_port\[$chain\]"]
    set term [$block findBTerm "$out_port\[$chain\]"]
    if { $pin eq "NULL" || $term eq "NULL" || [$pin getNet] eq "NULL" } {
      error "scan: $last_engine/$out_port\[$chain\] or port $out_port\[$chain\] is missing"
    }
    lappend entries [box_center $pin]
    lappend exits   [box_center $term]
  }

  # cost of each segment on each chain, in the better direction
  set cost [dict create]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set entry [lindex $entries $chain]
    set exit  [lindex $exits $chain]
    for { set segment 0 } { $segment < $chain_count } { incr segment } {
      lassign [lindex $segments $segment] order length
      set head [lrange [lindex $order 0] 0 1]
      set tail [lrange [lindex $order end] 0 1]
      set forward [expr { [segment_distance $entry $head] + $length + [segment_distance $tail $exit] }]
      set reverse [expr { [segment_distance $entry $tail] + $length + [segment_distance $head $exit] }]
      dict set cost $chain $segment [expr { $forward <= $reverse ? [list $forward 0] : [list $reverse 1] }]
    }
  }

  set chains [lsort -integer [dict keys $cost]]
  set best {}
  set best_total -1
  foreach assignment [permutations $chains] {
    set total 0
    foreach chain $chains segment $assignment {
      set total [expr { $total + [lindex [dict get $cost $chain $segment] 0] }]
    }
    if { $best_total < 0 || $total < $best_total } {
      set best $assignment
      set best_total $total
    }
  }

  # engine pin, segment, port
  set report {}
  foreach chain $chains segment $best {
    lassign [dict get $cost $chain $segment] length reversed
    set order [lindex [lindex $segments $segment] 0]
    if { $reversed } {
      set order [lreverse $order]
    }

    free_scan_port $block "$out_port\[$chain\]"
    set previous [[$engine findITerm "$out_port\[$chain\]"] getNet]
    foreach member $order {
      set inst [lindex $member 2]
      scan_reconnect [$inst findITerm SCD] $previous
      set previous [scan_output_net $block $inst]
    }
    [$block findBTerm "$out_port\[$chain\]"] connect $previous

    lappend report [list $chain $segment [llength $order] [expr { double($length) / $dbu }] \
                         [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
  }
  return $report
}
