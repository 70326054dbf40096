# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so the router's antenna check
# passes long nets into and out of a macro that break the rule in the GDS.
# Every macro input gets a diode beside its pin, and every gate that a macro
# output drives gets one beside the gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

proc place_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  if {$inst eq "NULL"} {
    error "cannot create antenna diode $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# MACRO INPUTS
# A diode goes just past the keep-out on the pin edge. Clock pins are left
# out, since their leaf buffers stand 7 um from the pins, and so are inputs
# held by tie cells.
set input_diodes 0
foreach macro $macros {
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue

    lassign [$iterm getAvgXY] found x y
    set up [expr {$y > $middle}]
    set edge [expr {$up ? [$box yMax] : [$box yMin]}]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {$x >= [$area xMin] && $x <= [$area xMax] && $edge >= [$area yMin] && $edge <= [$area yMax]} {
        set edge [expr {$up ? max($edge, [$area yMax]) : min($edge, [$area yMin])}]
      }
    }
    place_diode sram_input_diode_[incr input_diodes] $net \
      [expr {$x - $diode_width / 2}] [expr {$up ? $edge : $edge - $diode_height}]
  }
}

# MACRO OUTPUT LOADS
set load_diodes 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master isBlock] || $master eq $diode_master} continue
      set cell [[$load getInst] getBBox]
      place_diode sram_load_diode_[incr load_diodes] $net [$cell xMax] [$cell yMin]
    }
  }
}
puts "SRAM antenna diodes: $input_diodes at macro inputs, $load_diodes at macro output loads"

# LEGALIZATION
# The diodes are left free of dont_touch. The resizer keeps a dont_touch
# load on the driver's side of any buffer that it inserts, away from the pin
# that the diode guards, and no later step removes or resizes the cell. Each
# diode counts against the fanout limit of 8, so repair buffers the nets
# that feed several macros.
global_connect
detailed_placement
check_placement -verbose
