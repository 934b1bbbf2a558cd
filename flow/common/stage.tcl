# ------------------------------------------------------------------
# stage.tcl  database of each stage
# ------------------------------------------------------------------

proc stage_dir { stage } {
  return [file join $::env(FLOW_BUILD) $stage]
}

# A stage starts from the database of the one before, with timing views
# and constraints read afresh.
proc load_stage { stage } {
  read_kit_libraries
  read_db [file join [stage_dir $stage] $::design.odb]
  read_constraints
}

# Each stage leaves its database, a DEF for the open tools and a
# netlist for the equivalence check.
proc save_stage { stage } {
  set dir [stage_dir $stage]
  file mkdir $dir
  write_db      [file join $dir $::design.odb]
  write_def     [file join $dir $::design.def]
  write_verilog [file join $dir $::design.v]
}

# Options of one tool's own, which the tool layer passes in the
# environment; none where another tool runs the script.
proc tool_options { name } {
  if { [info exists ::env($name)] } {
    return [string trim $::env($name)]
  }
  return {}
}
