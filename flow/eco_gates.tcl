# OBJECTS
# Registers keep their names from synthesis. A port is taken at the output
# of its input buffer. New cells and nets take the ECO's name as a prefix
# (::eco_prefix).
proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Where the input buffer already drives the Liberty fanout limit of 8, a
# buffer of its own is put on the port (base revision, apb_paddr[4]).
proc port_net {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "port $port drives [llength $buffers] input buffers"
  }
  set buffer [lindex $buffers 0]
  set net [pin_net $buffer X]
  if {[llength [$net getITerms]] - 1 < 8} {
    return $net
  }
  set name ${::eco_prefix}_[string map {[ _ ] {}} $port]_input
  set tap [new_net $name]
  add_gate ${name}_buffer sg13g2_buf_1 [$buffer getLocation] [dict create A $port_net X $tap]
  return $tap
}

proc report_endpoints {stage} {
  foreach pin $::endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts [format "%s %s: setup %.3f hold %.3f" $stage $pin $setup $hold]
  }
}

# GATES
# Each new cell starts on its first load and detailed placement moves it
# to the nearest free site. No net takes the name of a cell: in the
# extraction a node NET:N of such a net reads as a pin of the cell.
set added_cells {}
proc add_gate {name master location pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Puts a gate between a register's D pin and the logic that drove it.
# The old next state goes to input old_pin, the other inputs as given.
proc gate_next_state {register name master old_pin output pins} {
  set d [$register findITerm D]
  set old [$d getNet]
  set net [new_net ${name}_d]
  $d disconnect
  $d connect $net
  dict set pins $old_pin $old
  dict set pins $output $net
  add_gate $name $master [$register getLocation] $pins
}

# TIMING OF THE CHANGE
# The new nets are timed on placement estimates until they are routed. The
# power goal of an ECO level allows its start's figure plus the new cells'
# power, read here at the slow corner with the default activity.
proc time_change {cells} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
  report_endpoints after
  report_corners changed
  report_power -scene slow -instances [get_cells $cells] -digits 6
  foreach net $::clock_nets {
    $net setDoNotTouch 0
  }
}
