# ------------------------------------------------------------------
# image.tcl  picture of a stage from its DEF
# ------------------------------------------------------------------

foreach lef [string trim $::env(FLOW_LEFS)] {
  read_lef $lef
}
set prefix [file join $::env(FLOW_BUILD) $::env(FLOW_IMAGE_STAGE) $::env(FLOW_DESIGN)]
read_def $prefix.def

# cells, macros, pins and the top straps; signal wires and rails hidden
set options {
  {Layers/Metal1 false}
  {Layers/Metal2 false}
  {Layers/Metal3 false}
  {Layers/Metal4 false}
  {Nets/Signal false}
  {Nets/Clock false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -resolution 1.0 {*}$arguments $prefix.png
