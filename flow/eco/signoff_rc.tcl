# ------------------------------------------------------------------
# signoff_rc.tcl  ECO stage extraction at sign-off's corner scales
# ------------------------------------------------------------------


# Sign-off extracts with the same rules and writes each corner's SPEF
# with its capacitance unit scaled (*C_UNIT 1.12 PF at the slow corner,
# 0.88 at the fast one, resistance as extracted). The stage's rounds time
# each corner on the same scaled wires, so that the repair sees what
# sign-off judges. ECO_RC_SCALES holds corner and scale pairs.
proc read_signoff_rc_parasitics { stage rules } {
  set folder [file join $::env(FLOW_BUILD) $stage]
  file mkdir $folder
  set nominal [file join $folder $::design.spef]
  restore_cut_resistance
  extract_parasitics -ext_model_file $rules
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach { corner scale } [eco_setting ECO_RC_SCALES] {
    set scaled [file join $folder $::design.$corner.spef]
    if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text] != 1 } {
      error "$::eco_label: $nominal has no '*C_UNIT 1 PF' line to scale"
    }
    set channel [open $scaled w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $scaled
  }
}
