# ------------------------------------------------------------------
# port_times.tcl  a pin's time for the engine port budgets
# ------------------------------------------------------------------

# A transition that no path reaches reads as infinite.
proc timed { value } {
  return [expr { $value ne "" && abs($value) < 1e6 }]
}

# kind: in_max and in_min give the latest and earliest arrival of a
# load, out_max and out_min the setup and hold required time of a
# driver (the earliest and the latest over both edges). Empty where no
# path reaches the pin.
proc pin_time { pin kind } {
  set times {}
  foreach edge { rise fall } {
    switch $kind {
      in_max  { set arrival [get_property $pin arrival_max_$edge]; set slack 0 }
      in_min  { set arrival [get_property $pin arrival_min_$edge]; set slack 0 }
      out_max { set arrival [get_property $pin arrival_max_$edge]; set slack [get_property $pin slack_max_$edge] }
      out_min { set arrival [get_property $pin arrival_min_$edge]; set slack [get_property $pin slack_min_$edge] }
      default { error "port-times: unknown kind $kind" }
    }
    if { [timed $arrival] && [timed $slack] } {
      lappend times [expr { $kind eq "out_min" ? $arrival - $slack : $arrival + $slack }]
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { $kind in {in_max out_min} ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times] }]
}
