source [file join [file dirname [info script]] eco_open.tcl]

# OBJECTS
# Registers keep their names from synthesis. A port is taken at the output
# of its input buffer.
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
  set name eco1_[string map {[ _ ] {}} $port]_input
  set tap [new_net $name]
  add_gate ${name}_buffer sg13g2_buf_1 [$buffer getLocation] [dict create A $port_net X $tap]
  return $tap
}

set seeding [find_register {u_rng.ent_ready$_DFF_PN0_}]
set booting_n [find_register {u_rng.booting$_DFFE_PN1P_}]
set seeded [find_register {u_rng.seeded$_DFFE_PN0P_}]
set boot_failed [find_register {u_rng.boot_failed$_DFFE_PN0P_}]
set apply [find_register {u_rng.apply$_DFF_PN0_}]
set refuse [find_register {u_rng.refuse$_DFF_PN0_}]
set id_bit [find_register {u_ctrl.apb_prdata\[1\]$_DFFE_PN0P_}]
set pready [find_register {u_ctrl.apb_pready$_DFF_PN0_}]

# The booting register holds the inverse of booting: it resets to 0 and is
# mapped from a set register (PN1). Its D pin is the inverse of the next
# state, so the gates below work on that polarity.
if {[[$booting_n getMaster] getName] ne "sg13g2_sdfrbpq_1" && [[$booting_n getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
  error "booting register is [[$booting_n getMaster] getName], not a reset scan flop"
}

set endpoints {}
foreach register [list $seeding $booting_n $seeded $boot_failed $id_bit] {
  lappend endpoints "[$register getName]/D"
}

proc report_endpoints {stage} {
  foreach pin $::endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts [format "%s %s: setup %.3f hold %.3f" $stage $pin $setup $hold]
  }
}
report_endpoints before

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

# BOOT REFUSAL
# boot_refused = apply & refuse & booting, used here as its inverse. Its four
# loads lie up to 500 um apart, which the only size of nand3b drives at
# 1.18 ns of slew at slow (limit 1 ns, r19's first sign-off of the final
# revision), so a buffer drives them.
set refused_local_n [new_net eco1_boot_refused_local_n]
add_gate eco1_boot_refused sg13g2_nand3b_1 [$booting_n getLocation] [dict create \
  A_N [pin_net $booting_n Q] B [pin_net $apply Q] C [pin_net $refuse Q] Y $refused_local_n]
set refused_n [new_net eco1_boot_refused_n]
add_gate eco1_boot_refused_buffer sg13g2_buf_4 [$booting_n getLocation] [dict create \
  A $refused_local_n X $refused_n]

# A refused boot seed clears seeding, keeps booting, fails the boot and
# leaves seeded as it is.
gate_next_state $seeding eco1_seeding_stop sg13g2_and2_1 A X [dict create B $refused_n]
gate_next_state $booting_n eco1_booting_hold sg13g2_and2_1 A X [dict create B $refused_n]
gate_next_state $boot_failed eco1_boot_failed_set sg13g2_nand2b_1 A_N Y [dict create B $refused_n]
set seeded_keep [new_net eco1_seeded_keep]
add_gate eco1_seeded_keep_gate sg13g2_or2_1 [$seeded getLocation] [dict create \
  A [pin_net $seeded Q] B $refused_n X $seeded_keep]
gate_next_state $seeded eco1_seeded_hold sg13g2_and2_1 A X [dict create B $seeded_keep]

# ID BIT 1
# A read of ID (0x018) captures bit 1 as 1: capture & ~pwrite & paddr == 0x018,
# with capture = psel & ~(penable & pready).
set location [$id_bit getLocation]
set access_phase [new_net eco1_access_phase]
add_gate eco1_access_phase_gate sg13g2_and2_1 $location [dict create \
  A [port_net apb_penable] B [pin_net $pready Q] X $access_phase]
set address_low [new_net eco1_address_low]
add_gate eco1_address_low_gate sg13g2_nor4_1 $location [dict create \
  A [port_net {apb_paddr[0]}] B [port_net {apb_paddr[1]}] C [port_net {apb_paddr[2]}] \
  D [port_net {apb_paddr[5]}] Y $address_low]
set address_mid [new_net eco1_address_mid]
add_gate eco1_address_mid_gate sg13g2_nor4_1 $location [dict create \
  A [port_net {apb_paddr[6]}] B [port_net {apb_paddr[7]}] C [port_net {apb_paddr[8]}] \
  D [port_net {apb_paddr[9]}] Y $address_mid]
set read_free [new_net eco1_read_free]
add_gate eco1_read_free_gate sg13g2_nor4_1 $location [dict create \
  A [port_net {apb_paddr[10]}] B [port_net {apb_paddr[11]}] C [port_net apb_pwrite] \
  D $access_phase Y $read_free]
set id_match [new_net eco1_id_match]
add_gate eco1_id_match_gate sg13g2_and4_1 $location [dict create \
  A $address_low B $address_mid C $read_free D [port_net apb_psel] X $id_match]
set id_read_n [new_net eco1_id_read_n]
add_gate eco1_id_read sg13g2_nand3_1 $location [dict create \
  A $id_match B [port_net {apb_paddr[3]}] C [port_net {apb_paddr[4]}] Y $id_read_n]
gate_next_state $id_bit eco1_id_bit_set sg13g2_nand2b_1 A_N Y [dict create B $id_read_n]

puts "ECO 1 cells: [llength $added_cells] ([join $added_cells {, }])"

# TIMING OF THE CHANGE
# The new nets are timed on placement estimates until they are routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_endpoints after
report_corners changed

# The power goal of the ECO levels allows release 1.1's figure plus this,
# read at the slow corner with the default activity.
report_power -scene slow -instances [get_cells $added_cells] -digits 6

foreach net $clock_nets {
  $net setDoNotTouch 0
}

source [file join [file dirname [info script]] eco_close.tcl]
