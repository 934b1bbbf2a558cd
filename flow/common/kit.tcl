# ------------------------------------------------------------------
# kit.tcl  IHP SG13G2 views, corners and wire values
# ------------------------------------------------------------------

# The kit's files come from the Makefile, which names them once for
# synthesis and layout alike.
proc kit_files { name } {
  return [string trim $::env($name)]
}

proc read_kit_lefs {} {
  foreach lef [kit_files FLOW_LEFS] {
    read_lef $lef
  }
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# slow  1.08 V 125 C, setup and hold
# fast  1.32 V -40 C (SRAMs -55 C), hold
proc read_kit_libraries {} {
  define_corners slow fast
  foreach lib [kit_files FLOW_SLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_files FLOW_FAST_LIBS] {
    read_liberty -corner fast $lib
  }

  # Repairs never pick the clock gates (instantiated in the RTL only),
  # latches, three-state drivers or the bus keeper; sg13g2_dfrbp_2 stays
  # out as in the kit's reference flow.
  set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_dfrbp_2
  }
}

# ------------------------------------------------------------------
# Constraints, derates and wires
# ------------------------------------------------------------------

# Warnings while the constraints are read (a name that matches nothing,
# a command that does nothing) are kept for the flow's checks.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {
    foreach sdc [kit_files FLOW_SDC] {
      read_sdc $sdc
    }
  } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if { $failed } {
    error $message
  }
  set ::constraint_warnings [regexp -all -inline -line {^\[WARNING .*$} $text]

  # 5% on-chip variation, early and late, on cells and wires. Constraint
  # files may set the same derates; the values then agree.
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05

  # layer values of the kit's reference flow, correlated with its extraction
  source [kit_files FLOW_RC]
}

# The reference flow's layer values, sourced for estimates, also set the
# cut layers' resistance in the database (2 ohms for the technology LEF's
# 20 on Via1 to Via4). Before an extraction each cut takes its resistance
# from the technology LEF again, as the sign-off's extraction does.
proc restore_cut_resistance {} {
  set channel [open [lindex [kit_files FLOW_LEFS] 0]]
  set text [read $channel]
  close $channel
  set layer ""
  set cut 0
  set restored 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr restored
      set cut 0
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
      set layer ""
      set cut 0
    }
  }
  if { $restored == 0 } {
    error "restore_cut_resistance: no cut resistance in [lindex [kit_files FLOW_LEFS] 0]"
  }
  puts "cut resistance: $restored cut layers from the technology LEF"
}
