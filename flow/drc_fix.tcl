source [file join [file dirname [info script]] eco_open.tcl]

# DRC MARKERS
# The router's checker passed a few spacings that the sign-off deck does
# not (one Metal2 M2.b on the final revision of r11b). The signal nets
# whose pins span a marker (scripts/drc_nets.py) lose their wires and are
# routed again; no cell changes.
set rerouted 0
foreach name [split [string trim [read [open $::env(DRC_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "Nets routed again at DRC markers: $rerouted"
if {$rerouted == 0} {
  error "no net found at the DRC markers"
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}

source [file join [file dirname [info script]] eco_close.tcl]
