# ------------------------------------------------------------------
# checks.tcl  faults that stop the flow after global placement
# ------------------------------------------------------------------

proc flow_fault { text } {
  puts "FLOW FAULT: $text"
  incr ::flow_faults
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every endpoint is timed, every clock pin is clocked, and every line of
# the constraints matched something when it was read.
proc check_constraints {} {
  foreach line $::constraint_warnings {
    flow_fault "constraints: $line"
  }

  set report [file join [stage_dir $::flow_stage] check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if { $text ne "" } {
    flow_fault "check_setup:\n$text"
  }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Each macro is fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if { ![$inst isFixed] } {
      flow_fault "macro $name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      flow_fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      flow_fault "macro $name is off the manufacturing grid"
    }
  }

  foreach first $macros {
    foreach second $macros {
      if { [$first getName] >= [$second getName] } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
           [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        flow_fault "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every instance is on a net, and each supply net
# is one connected grid that reaches the partition's pins. Cells are
# judged on the rails only once they are legal.
proc check_supplies { nets legal } {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
        flow_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net $nets {
    set options [expr { $legal ? "" : "-floorplanning" }]
    if { [catch { check_power_grid -net $net {*}$options } message] } {
      flow_fault "power grid $net: $message"
    }
  }
}

proc run_flow_checks { stage supply_nets legal } {
  set ::flow_stage  $stage
  set ::flow_faults 0
  check_constraints
  check_macros
  check_supplies $supply_nets $legal
  return $::flow_faults
}
