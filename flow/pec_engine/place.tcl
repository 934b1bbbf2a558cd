# ------------------------------------------------------------------
# place.tcl  engine repair, detailed placement and placed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage global
keep_swap_reserve
pad_pick_logic

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

# Every port meets one buffer, which the top sees in place of the logic
# behind it.
buffer_ports
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------
# Port cells at their pins
# ------------------------------------------------------------------

# Two kinds of cell stand at each port's pin:
# - An antenna diode on every input's net. The top routes to the engine's
#   inputs on wires that it cannot protect where a pin stands over a bank
#   end (record S1); with a diode at each input, every net that the top
#   routes to the engine sees diffusion, and the abstract states each
#   input's diffusion area, which the top's antenna checks read.
# - The port's buffer. A view's output arcs are tabled against the top's
#   load alone, so a long wire between buffer and pin would add delay that
#   no view holds (make view-check).
# The cells are packed into the free sites nearest their pins, row segment
# by row segment, and stay fixed and untouched by the later repairs, which
# otherwise shrank the buffers and moved them up to 50 um away.

# free site nearest to x in a row segment of occupied intervals
proc nearest_free_x { intervals x0 x1 x width site } {
  set best ""
  set candidates [list [expr { $x0 + (($x - $x0) / $site) * $site }]]
  foreach interval $intervals {
    lassign $interval a b
    lappend candidates $b [expr { $x0 + (($a - $width - $x0) / $site) * $site }]
  }
  foreach candidate $candidates {
    set candidate [expr { max($x0, min($candidate, $x1 - $width)) }]
    set free 1
    foreach interval $intervals {
      lassign $interval a b
      if { $candidate < $b && $candidate + $width > $a } {
        set free 0
        break
      }
    }
    if { $free && ($best eq "" || abs($candidate - $x) < abs($best - $x)) } {
      set best $candidate
    }
  }
  return $best
}

proc heavy_output_size { bterm inst } {
  set heavy 0
  foreach pattern $::heavy_output_ports {
    if { [string match $pattern [$bterm getName]] } {
      set heavy 1
    }
  }
  set strong [[ord::get_db] findMaster $::heavy_output_buffer]
  if { $heavy && [[$inst getMaster] getWidth] < [$strong getWidth] } {
    $inst swapMaster $strong
  }
}

proc place_port_cells { diode_name } {
  set block  [ord::get_db_block]
  set diode  [[ord::get_db] findMaster $diode_name]

  # row segments: y, x0, x1, site width, occupied intervals
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] {} [$row getOrient]]
  }

  # the port buffers first, outputs ahead of inputs, then the diodes,
  # which protect their nets wherever they stand on them
  set diodes 0
  set buffers 0
  set requests {}
  foreach pass { OUTPUT INPUT DIODE } {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { $net eq "NULL" || [$bterm getSigType] in { POWER GROUND } } {
        continue
      }
      set inst ""
      if { $pass eq "DIODE" } {
        if { [$bterm getIoType] eq "INPUT" } {
          set inst [odb::dbInst_create $block $diode "port_diode_[incr diodes]"]
          [$inst findITerm A] connect $net
        }
      } elseif { [$bterm getIoType] eq $pass } {
        set port_buffers {}
        foreach iterm [$net getITerms] {
          if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
            lappend port_buffers [$iterm getInst]
          }
        }
        if { [llength $port_buffers] == 1 } {
          set inst [lindex $port_buffers 0]
          incr buffers
          if { $pass eq "OUTPUT" } {
            heavy_output_size $bterm $inst
          }
        }
      }
      if { $inst ne "" } {
        lappend requests [list $bterm $inst]
      }
    }
  }

  # The ports' own nets (pin, buffer, diode) are left alone by the later
  # repairs too, which had rebuffered scan_en's and left its diode behind.
  foreach request $requests {
    [[lindex $request 0] getNet] setDoNotTouch 1
  }

  set placed {}
  set far 0.0
  foreach request $requests {
    lassign $request bterm inst
    set box [$bterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set best ""
    set best_cost 0
    set index 0
    foreach row $rows {
      lassign $row y x0 x1 site intervals orient
      set dy [expr { abs($y + $height / 2 - $py) }]
      if { $best ne "" && $dy >= $best_cost } {
        incr index
        continue
      }
      set x [nearest_free_x $intervals $x0 $x1 [expr { $px - $width / 2 }] $width $site]
      if { $x ne "" } {
        set cost [expr { $dy + abs($x + $width / 2 - $px) }]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $index $x $y]
          set best_cost $cost
        }
      }
      incr index
    }
    if { $best eq "" } {
      error "port cells: no free site for [$inst getName]"
    }
    lassign $best index x y
    set intervals [lindex $rows $index 4]
    lappend intervals [list $x [expr { $x + $width }]]
    lset rows $index 4 $intervals
    $inst setOrient [lindex $rows $index 5]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend placed $inst
    set far [expr { max($far, $best_cost / double([$block getDbUnitsPerMicron])) }]
  }
  puts "port cells: $diodes diodes, $buffers buffers, farthest [format %.1f $far] um from its pin"
  return $placed
}
set port_cells [place_port_cells $diode_master]
global_connect

detailed_placement
improve_placement
check_placement -verbose

save_stage place

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

# Scan flops, clock gates, 5% derates and the setup uncertainty are all
# in; clocks are still ideal.
estimate_parasitics -placement
write_stage_reports place

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if { [run_flow_checks place $supply_nets 1] > 0 } {
  file delete [file join [stage_dir place] $design.odb]
  error "place: $::flow_faults faults, see FLOW FAULT lines"
}
