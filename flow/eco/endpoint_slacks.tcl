# ------------------------------------------------------------------
# endpoint_slacks.tcl  endpoint slacks of an ECO database on one RC
# ------------------------------------------------------------------

# RC_SOURCE is 'nominal' (the stage's extraction as release 1.1 timed
# it), 'signoff_rc' (the same extraction at sign-off's corner scales) or
# 'signoff' (sign-off's own parasitics of the database).
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] signoff_rc.tcl]

set eco_label endpoint-slacks
set level  [eco_setting ECO_LEVEL]
set source [eco_setting RC_SOURCE]
set output [eco_setting SLACK_FILE]
set count  2000

source [file join [file dirname [info script]] .. $level setup.tcl]
read_kit_libraries
read_db [eco_setting ECO_DB]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints

switch $source {
  nominal {
    set spef [file join $::env(FLOW_BUILD) $design.spef]
    file mkdir $::env(FLOW_BUILD)
    restore_cut_resistance
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
  }
  signoff_rc {
    read_signoff_rc_parasitics rc_$source $extraction_rules
  }
  signoff {
    foreach { corner file } [eco_setting ECO_SPEFS] {
      read_spef -corner $corner $file
    }
  }
  default {
    error "endpoint-slacks: unknown RC_SOURCE $source"
  }
}

# ------------------------------------------------------------------
# Worst endpoints, setup at the slow corner and hold at the fast one
# ------------------------------------------------------------------

set stream [open $output w]
puts $stream "# $level $source"
foreach { check corner } { max slow min fast } {
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [format "%s %s %.4f %s" $check $corner [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
  }
}
close $stream
say "endpoint slacks of $level on $source wires written to $output"
