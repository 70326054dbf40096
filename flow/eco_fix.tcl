source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] eco_open.tcl]

# SRAM BRANCH ON THE REPAIRED ROUTING
# The repair round trims the branch on the extraction of the database
# before it, and then routes every SRAM clock net again. In release 1.2
# that moved the offset by up to 0.13 ns (base of r16). Here it is read on
# the extraction of the repaired database, and where it lies outside 0.7 to
# 0.9 ns the root cell is picked again from its ladder. Only the root's
# own nets change, so the SRAM clock nets keep their wires.
foreach net $clock_nets {
  $net setDoNotTouch 0
}
suppress_message STA 1651
set offset [sram_offset [sram_pin_arrivals]]
puts [format "SRAM clock offset on the repaired extraction %.3f ns" $offset]
if {$offset < 0.7 || $offset > 0.9} {
  set offset [trim_sram_root $::env(SRAM_CLOCK_OFFSET) load_parasitics]
}
unsuppress_message STA 1651
puts [format "SRAM clock offset %.3f ns" $offset]
if {$offset < 0.7 || $offset > 0.9} {
  puts [format "WARNING: SRAM clock offset %.3f ns lies outside 0.7 to 0.9 ns" $offset]
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# SETUP
# The endpoints that the repair round left are repaired here on the
# extraction of its result, before any cell is made by hand, with the
# repair round's margin.
log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -max_passes $::env(MELROSE_ECO_SETUP_PASSES) -skip_last_gasp -skip_buffer_removal
report_corners setup_repaired

# HOLD
# The first round's hold repair left endpoints that it could not mend within
# its margin (RSZ-0064: u_rng.state[323]/SCD, -7 ps at fast on the base of
# r09). Each endpoint that misses hold gets a delay cell right before it.
# Cells are made in the database here, since the resizer's insert_buffer
# stops in the detailed placer when it has not run in the session.
proc buffer_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set new_net [odb::dbNet_create $block ${name}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  return $new_net
}

set delayed 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  puts [format "Hold endpoint %s at %.3f ns" [get_full_name $endpoint] [get_property $path slack]]
  set iterm [sta::sta_to_db_pin $endpoint]
  set new_net [buffer_before $iterm sg13g2_dlygate4sd1_1 eco_hold_[incr delayed]]
  $iterm disconnect
  $iterm connect $new_net
}
puts "Hold endpoints given a delay cell: $delayed"

# PORT DRIVERS
# A data input port is driven by the SDC's sg13g2_buf_2. On the base of r10
# test_mode, whose net the router had given 14 diodes, read 1.28 ns at the
# port and up to 1.36 ns at its loads. An input port over 80 % of the limit
# now drives only a buffer beside its pin, which takes the net.
set port_drivers 0
set core [$block getCoreArea]
set_max_transition [expr {0.8 * $::max_transition}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $::max_transition [current_design]
set slow_ports {}
foreach line [split $slew_report \n] {
  if {![string match "*VIOLATED*" $line]} continue
  set port [get_ports -quiet [lindex $line 0]]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    lappend slow_ports [get_full_name $port]
  }
}
foreach name [lsort -unique $slow_ports] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  # The port keeps its net, whose name the netlist gives the port; the loads
  # move to a new net behind the buffer.
  set loads [$net getITerms]
  set load_net [odb::dbNet_create $block eco_port_drive_[incr port_drivers]_net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_port_drive_$port_drivers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  puts "Port $name now drives eco_port_drive_$port_drivers"
}
puts "Input ports given a driver: $port_drivers"

# The buffer takes every load of the port's net. In r26 test_mode reached
# 69 buffers across the core on the base and 68 on the final, which the
# first round had put before its loads, and at sign-off their inputs
# behind the new sg13g2_buf_8 read up to 1.477 ns against 1.0 (2.146 ns
# at 135 pins, diodes included, on the final). So
# the resizer repairs each new net, with the margins of the first round's
# repair_design; in r26's trial of this round it added 2 and 3 buffers
# there, and sign-off's electrical check passed on both revisions. It
# does so on placement estimates: repair_design on the
# global route stopped here on other nets whose routes miss a pin
# (RSZ-0074), and the placement estimate also clears the estimator's
# record of the odb edits above.
if {$port_drivers > 0} {
  estimate_parasitics -placement
  set insts_before [llength [$block getInsts]]
  for {set i 1} {$i <= $port_drivers} {incr i} {
    rsz::repair_net_cmd [get_nets eco_port_drive_${i}_net] 0 20.0 20.0
  }
  puts "Cells added by the repair of the port drivers' nets: [expr {[llength [$block getInsts]] - $insts_before}]"
  load_parasitics
}

# SLEW AT THE FAR END
# The repair round buffers a load whose input is over the slew limit right
# before it, where the new buffer's input and the diode beside it still see
# the wire's slow edge (20 pins on the base of r09, worst 1.14 ns against
# 1.0). Here the load and every diode within 20 um of it move behind a
# buffer halfway along the wire from the driver.
# A net driven by an input port counts from the port's pin (test_mode on
# the base of r09, whose five loads the first round had buffered).
# The flow's delay calculation reads a lower far-end slew than sign-off's
# on such wires: on the base of r09 it found 6 of the 11 loads that sign-off
# held over the limit. Loads are therefore taken from 80 % of the limit.
#
# A repeater halfway along the wire cannot help where the driver itself is
# too weak for the wire. On the final revision of r16 a sg13g2_buf_1
# (fanout33136) drove about 360 um of wire to a buffer and a diode; this
# step moved its four loads behind repeaters, and the driver, with the
# wire and the repeaters' inputs, read 1.047 ns at sign-off against 1.0.
# So first every sg13g2_buf or sg13g2_inv below size 4 that drives such a
# load, or whose own output is over 80 % of the limit, takes size 4 in
# place, and the far-end loads are found again after that.
set moved 0
set sized 0
set dbu [$block getDbUnitsPerMicron]
set_max_transition [expr {0.8 * $::max_transition}] [current_design]
set weak_drivers [dict create]
foreach pin [concat [violating_pins input] [violating_pins output]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getIoType] eq "OUTPUT"} {
    set driver $iterm
  } else {
    set driver [[$iterm getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} {
    dict set weak_drivers [$inst getName] sg13g2_${kind}_4
  }
}
foreach name [lsort [dict keys $weak_drivers]] {
  set inst [$block findInst $name]
  puts "Driver $name sized from [[$inst getMaster] getName] to [dict get $weak_drivers $name]"
  replace_cell [get_cells $name] [dict get $weak_drivers $name]
  incr sized
}
puts "Weak drivers of far-end loads sized up: $sized"
set far_loads [violating_pins input]
set_max_transition $::max_transition [current_design]
foreach pin $far_loads {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "sg13g2_antennanp"} continue
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  } elseif {[llength [$net getBTerms]]} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    continue
  }
  lassign [[$load getInst] getLocation] load_x load_y
  set loads [list $load]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $load_x) + abs($y - $load_y) <= 20 * $dbu} {
      lappend loads $iterm
    }
  }
  set repeater_net [buffer_before $load sg13g2_buf_4 eco_repeater_[incr moved]]
  [$block findInst eco_repeater_$moved] setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeater_net
  }
}
global_connect
puts "Far-end loads moved behind a repeater: $moved"

# The new nets have no extraction yet and are timed on global route.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_corners repaired


# NETS THAT EXTRACTION READS OPEN
# The sign-off command's extraction of the repaired database can find a
# net's wires in pieces, with no or partial parasitics (scripts/open_nets.py
# lists them). Each such net loses its wires here and is routed again with
# the round's other changes. The wires go after the last resizer command,
# so that the estimator has nothing to record.
set open_nets 0
foreach name [split [string trim [read [open $::env(ECO_OPEN_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name, which the extraction reads open, is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr open_nets
}
puts "Nets that the extraction reads open, routed again: $open_nets"

foreach net $clock_nets {
  $net setDoNotTouch 0
}

source [file join [file dirname [info script]] eco_close.tcl]
