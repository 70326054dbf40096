source [file join [file dirname [info script]] eco_open.tcl]

set eco_prefix eco1
source [file join [file dirname [info script]] eco_gates.tcl]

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

report_endpoints before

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

time_change $added_cells

source [file join [file dirname [info script]] eco_close.tcl]
