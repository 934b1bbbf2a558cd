# ------------------------------------------------------------------
# flat_parasitics.tcl  placement estimate of one level's wires
# ------------------------------------------------------------------

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "flat-parasitics: $name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "flat-parasitics: missing input $path"
  }
  return $path
}

set spef_file    [setting FLAT_SPEF]
set netlist_file [setting FLAT_NETLIST]
set status_file  [setting FLAT_STATUS]

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

foreach lef [setting FLAT_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [setting FLAT_DEF]]
source [need_file [setting FLAT_RC]]

# The netlist is written from the DEF, so that it names exactly the
# nets of the estimate, even where the flow wrote its files apart.
write_verilog $netlist_file

# ------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------

# A floorplan database has its cells unplaced, so its wires cannot be
# estimated. The level is then timed with pin loads alone, and the
# status file says so.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}

set stream [open $status_file w]
if { $unplaced > 0 } {
  puts "flat-parasitics: $unplaced cells unplaced in [setting FLAT_DEF], no wire estimate"
  puts $stream "unplaced $unplaced"
} else {
  estimate_parasitics -placement -spef_file $spef_file
  need_file $spef_file
  puts "flat-parasitics: placement estimate written to $spef_file"
  puts $stream "estimated $spef_file"
}
close $stream
