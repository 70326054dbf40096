source [file join [file dirname [info script]] eco_open.tcl]

set eco_prefix eco2
source [file join [file dirname [info script]] eco_gates.tcl]

# NETS FOUND BY FUNCTION
# Logic between registers has lost its names, so the nets that a mend
# changes are found by their function (scripts/eco_find.py on this
# database's netlist, ECO_MATCHES). The match nearest the registers is
# taken.
source $::env(ECO_MATCHES)
proc matched_net {target} {
  set matches [dict get $::eco_matches $target]
  if {[llength $matches] == 0} {
    error "no net carries $target"
  }
  lassign [lindex $matches 0] name polarity driver
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $target not found"
  }
  return [list $net $polarity [[ord::get_db_block] findInst $driver]]
}

# The matched net of a target in the polarity wanted, through an inverter
# of its own where the netlist has only the other one.
proc net_as {target polarity name} {
  lassign [matched_net $target] net found driver
  set net [tap $net]
  if {$found eq $polarity} {
    return $net
  }
  set inverse [new_net $name]
  add_gate ${name}_inverter sg13g2_inv_1 [$driver getLocation] [dict create A $net Y $inverse]
  return $inverse
}

# Moves every load of a net onto a new net that the caller drives, and
# returns the new net. The old net keeps only its driver.
proc take_loads {net name} {
  set loads [new_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $loads
    }
  }
  foreach bterm [$net getBTerms] {
    error "[$net getName] drives port [$bterm getName]"
  }
  return $loads
}

# A net read by the new gates is taken through a buffer of its own beside
# its driver, so that the new wires load neither the driver nor its other
# loads' slew (a register's Q drove 1.8 ns of slew into a scan input
# without it). One buffer serves every new gate on the net.
set taps [dict create]
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A net already at the fanout limit of 8 is tapped behind one of its own
# buffers that has room, or else the tap buffer takes over one of its loads.
proc tap {net} {
  if {[dict exists $::taps [$net getName]]} {
    return [dict get $::taps [$net getName]]
  }
  set name [$net getName]
  if {[load_count $net] >= 8} {
    set copy {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && [load_count [pin_net $inst X]] < 8} {
        set copy [pin_net $inst X]
        break
      }
    }
    if {$copy ne ""} {
      set net $copy
    } else {
      set moved [lindex [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
        [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]] 0]
      set shared 1
    }
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set index [dict size $::taps]
  set buffered [new_net eco2_tap_$index]
  add_gate eco2_tap_${index}_buffer sg13g2_buf_4 [$driver getLocation] [dict create A $net X $buffered]
  if {[info exists shared]} {
    $moved disconnect
    $moved connect $buffered
  }
  dict set ::taps $name $buffered
  return $buffered
}

proc q_net {name} {
  return [tap [pin_net [find_register $name] Q]]
}

proc output_pin {master} {
  return [expr {[regexp {_(nor|nand|inv)} $master] ? "Y" : "X"}]
}

set removed_cells {}
proc remove_cell {inst} {
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

set endpoints {}

# WFI AND ITS INTERRUPT
# interrupt_hold = interrupt_request & interrupt_point. The mend takes the
# point away from a waiting wfi and gives it to the slot after a wfi that
# has issued, while no later slot has:
#   hold = (hold | request & after_wfi) & !oldest_wfi
# A wfi is a barrier, so a slot after it issues only once the wfi has.
set pending {}
set wfi {}
foreach slot {0 1 2 3} {
  lappend pending [q_net "u_issue.slot_pending\\\[$slot\\\]\$_DFF_PN0_"]
  lappend wfi [q_net "u_issue.slot_wfi\\\[$slot\\\]\$_DFFE_PN0P_"]
}
lassign [matched_net interrupt_hold] hold_net hold_polarity hold_driver
if {$hold_polarity ne "inverted"} {
  error "interrupt_hold is expected as its inverse"
}
set wake_n [net_as wake inverted eco2_wfi_wake_n]
set location [$hold_driver getLocation]
set mie [find_register {u_csr.status_mie$_DFFE_PN0P_}]

proc wfi_gate {name master pins} {
  set net [new_net eco2_wfi_${name}]
  dict set pins [output_pin $master] $net
  add_gate eco2_wfi_${name}_gate $master $::location $pins
  return $net
}

set request [wfi_gate request sg13g2_nor2b_1 [dict create A $wake_n B_N [tap [pin_net $mie Q]]]]
set tail_pending [wfi_gate tail_pending sg13g2_and2_1 [dict create A [lindex $pending 2] B [lindex $pending 3]]]
set after_0 [wfi_gate after_0 sg13g2_and4_1 [dict create A [lindex $wfi 0] B [lindex $pending 1] C $tail_pending \
  D [wfi_gate issued_0 sg13g2_inv_1 [dict create A [lindex $pending 0]]]]]
set after_1 [wfi_gate after_1 sg13g2_and3_1 [dict create A [lindex $wfi 1] B $tail_pending \
  C [wfi_gate issued_1 sg13g2_inv_1 [dict create A [lindex $pending 1]]]]]
set after_2 [wfi_gate after_2 sg13g2_and3_1 [dict create A [lindex $wfi 2] B [lindex $pending 3] \
  C [wfi_gate issued_2 sg13g2_inv_1 [dict create A [lindex $pending 2]]]]]
set after_wfi [wfi_gate after sg13g2_or3_1 [dict create A $after_0 B $after_1 C $after_2]]
set after_n [wfi_gate after_request_n sg13g2_nand2_1 [dict create A $request B $after_wfi]]

# oldest_wfi from the pending bits, 0 when no slot is pending; the hold is
# then 0 whatever the point says.
set none_0 [wfi_gate none_0 sg13g2_inv_1 [dict create A [lindex $pending 0]]]
set none_01 [wfi_gate none_01 sg13g2_nor2_1 [dict create A [lindex $pending 0] B [lindex $pending 1]]]
set oldest_0 [wfi_gate oldest_0 sg13g2_and2_1 [dict create A [lindex $pending 0] B [lindex $wfi 0]]]
set oldest_1 [wfi_gate oldest_1 sg13g2_and3_1 [dict create A $none_0 B [lindex $pending 1] C [lindex $wfi 1]]]
set oldest_2 [wfi_gate oldest_2 sg13g2_and3_1 [dict create A $none_01 B [lindex $pending 2] C [lindex $wfi 2]]]
set oldest_3 [wfi_gate oldest_3 sg13g2_and4_1 [dict create A $none_01 B [wfi_gate none_2 sg13g2_inv_1 [dict create A [lindex $pending 2]]] \
  C [lindex $pending 3] D [lindex $wfi 3]]]
set oldest_wfi [wfi_gate oldest sg13g2_or4_1 [dict create A $oldest_0 B $oldest_1 C $oldest_2 D $oldest_3]]

# !hold' = !hold & !(request & after_wfi) | oldest_wfi, on the inverted net
set hold_loads [take_loads $hold_net eco2_wfi_hold_n]
add_gate eco2_wfi_hold_gate sg13g2_a21o_2 $location [dict create A1 $hold_net A2 $after_n B1 $oldest_wfi X $hold_loads]

# COUNTER CSRS
# A CSR access waits at issue until the read and execute stages hold no
# real instruction: csr_busy = read_valid | execute_valid, in place of the
# same with a CSR in the stage. The decode stage's valid and dummy bits
# carry the names decoded_valid and decoded_dummy, the execute stage's
# dummy bit next_dummy.
lassign [matched_net csr_busy] busy_net busy_polarity busy_driver
if {$busy_polarity ne "true"} {
  error "csr_busy is expected in true polarity"
}
set location [$busy_driver getLocation]
set read_idle [new_net eco2_counter_read_idle]
add_gate eco2_counter_read_gate sg13g2_nand2b_1 $location [dict create \
  A_N [q_net {u_decode.decoded_dummy$_DFF_PN0_}] B [q_net {u_decode.decoded_valid$_DFFE_PN0P_}] Y $read_idle]
set execute_idle [new_net eco2_counter_execute_idle]
add_gate eco2_counter_execute_gate sg13g2_nand2b_1 $location [dict create \
  A_N [q_net {u_execute.next_dummy$_DFF_PN0_}] B [q_net {u_execute.stage_valid$_DFF_PN0_}] Y $execute_idle]
set busy_loads [take_loads $busy_net eco2_counter_busy]
add_gate eco2_counter_busy_gate sg13g2_nand2_1 $location [dict create A $read_idle B $execute_idle Y $busy_loads]
remove_cell $busy_driver
odb::dbNet_destroy $busy_net

# A write of minstret or minstreth (0xB02, 0xB82) clears the writing
# instruction's retire bit on its way into the memory stage:
#   counter_write = csr & address & (funct3[1:0] == 1 | rs1 != 0)
# The execute stage's funct3 register carries the name manager_funct3.
set retire [find_register {u_lsu.memory_retire$_DFF_PN0_}]
lappend endpoints "[$retire getName]/D"
set location [$retire getLocation]
proc instruction {bit} {
  return [q_net "u_execute.stage_instruction\\\[$bit\\\]\$_DFFE_PN0N_"]
}
proc counter_gate {name master pins} {
  set net [new_net eco2_counter_${name}]
  dict set pins [output_pin $master] $net
  add_gate eco2_counter_${name}_gate $master $::location $pins
  return $net
}
set address_ones [counter_gate address_ones sg13g2_and4_1 [dict create A [instruction 31] B [instruction 29] C [instruction 28] D [instruction 21]]]
set address_high [counter_gate address_high sg13g2_nor4_1 [dict create A [instruction 30] B [instruction 26] C [instruction 25] D [instruction 24]]]
set address_low [counter_gate address_low sg13g2_nor3_1 [dict create A [instruction 23] B [instruction 22] C [instruction 20]]]
set counter_csr [counter_gate csr sg13g2_and4_1 [dict create A [q_net {u_execute.stage_csr$_DFF_PN0_}] B $address_ones C $address_high D $address_low]]
proc funct3 {bit} {
  return [q_net "u_execute.manager_funct3\\\[$bit\\\]\$_DFF_PN0_"]
}
set source_zero [counter_gate source_zero sg13g2_nor4_1 [dict create A [instruction 15] B [instruction 16] C [instruction 17] D [instruction 18]]]
set write_form [counter_gate write_form sg13g2_nor2b_1 [dict create A [funct3 1] B_N [funct3 0]]]
set read_form [counter_gate read_form sg13g2_nor2_1 [dict create A [instruction 19] B $write_form]]
set no_write [counter_gate no_write sg13g2_and2_1 [dict create A $read_form B $source_zero]]
set counter_write_n [counter_gate write_n sg13g2_nand2b_1 [dict create A_N $no_write B $counter_csr]]
gate_next_state $retire eco2_counter_retire sg13g2_and2_1 A X [dict create B $counter_write_n]

# KEY CAPTURE IN TEST MODE
# Each key capture register's D comes from a 2-to-1 mux between its own Q
# and the key macro's output. The macro side is gated with test_mode, so a
# capture in test mode takes 0. test_mode reaches the 64 gates through a
# buffer per 8.
# A net back through the buffers and delay cells that drive it.
proc unbuffered {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

set key_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_mem\.core_rdata\\\[(\d+)\\\]\$_DFFE_PN0P_$} [$inst getName] -> bit] && $bit >= 128} {
    lappend key_registers $inst
  }
}
if {[llength $key_registers] != 64} {
  error "[llength $key_registers] key capture registers found, 64 expected"
}
set key_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $key_registers]
set test_mode [port_net test_mode]
set test_buffer_root [new_net eco2_key_test_mode]
add_gate eco2_key_test_mode_buffer sg13g2_buf_4 [[lindex $key_registers 0] getLocation] [dict create A $test_mode X $test_buffer_root]
set index 0
foreach register $key_registers {
  if {$index % 8 == 0} {
    set test_group [new_net eco2_key_test_mode_[expr {$index / 8}]]
    add_gate eco2_key_test_mode_[expr {$index / 8}]_buffer sg13g2_buf_2 [$register getLocation] \
      [dict create A $test_buffer_root X $test_group]
  }
  set q [pin_net $register Q]
  set mux [[[$register findITerm D] getNet] getITerms]
  set mux_cell {}
  foreach iterm $mux {
    if {[$iterm isOutputSignal]} {
      set mux_cell [$iterm getInst]
    }
  }
  if {$mux_cell eq "" || ![string match sg13g2_mux2_* [[$mux_cell getMaster] getName]]} {
    error "[$register getName] is not fed by a 2-to-1 mux"
  }
  if {[unbuffered [pin_net $mux_cell A0]] eq $q} {
    set data_pin A1
  } elseif {[unbuffered [pin_net $mux_cell A1]] eq $q} {
    set data_pin A0
  } else {
    error "[$register getName]'s mux does not hold its Q"
  }
  set data [pin_net $mux_cell $data_pin]
  set gated [new_net eco2_key_data_$index]
  add_gate eco2_key_data_${index}_gate sg13g2_nor2b_1 [$mux_cell getLocation] [dict create A $test_group B_N $data Y $gated]
  [$mux_cell findITerm $data_pin] disconnect
  [$mux_cell findITerm $data_pin] connect $gated
  incr index
}

# START REQUEST AT A CLK RESET
# core_reset_last goes. Its register holds the inverse of its value (a set
# register mapped onto a reset flop), so its loads see 0 in its place, as
# they saw 1 for core_reset_last. copy_recent[1:0] (two new pclk flops,
# reset to 0) counts down from a copy launch:
#   copy_recent[1]' = launch | copy_recent[1] & copy_recent[0]
#   copy_recent[0]' = launch | copy_recent[1] & !copy_recent[0]
#   start_pending'  = start_pending(old, with core_reset_last 1) | reset & copy_start & copy_recent != 0
# The new flops take core_reset_last's place in its scan chain.
set last [find_register {u_ctrl.core_reset_last$_DFF_PN1_}]
if {![string match sg13g2_sdfrbpq_* [[$last getMaster] getName]]} {
  error "core_reset_last is [[$last getMaster] getName], not a reset scan flop"
}
set start [find_register {u_ctrl.start_pending$_DFFE_PN0P_}]
set launch_n [net_as copy_launch inverted eco2_start_launch_n]
set reset_net [net_as core_reset_for_pclk true eco2_start_reset]
set location [$last getLocation]
set last_q [pin_net $last Q]
set clock [pin_net $last CLK]
set scan_in [pin_net $last SCD]
set scan_enable [pin_net $last SCE]
# The new flops take core_reset_last's reset net, which has room for both.
set apb_reset [pin_net $last RESET_B]
set chain_next {}
set last_loads {}
foreach iterm [$last_q getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next $iterm
  } else {
    lappend last_loads $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "core_reset_last drives [llength $chain_next] scan inputs"
}
set last_value [new_net eco2_start_last_value]
add_gate eco2_start_last_tie sg13g2_tielo $location [dict create L_LO $last_value]
foreach iterm $last_loads {
  $iterm disconnect
  $iterm connect $last_value
}
$clock setDoNotTouch 0
remove_cell $last

set recent_high_next [new_net eco2_start_recent_high_next]
set recent_low_next [new_net eco2_start_recent_low_next]
set recent_high_q [new_net eco2_start_recent_high]
set recent_low_q [new_net eco2_start_recent_low]
foreach {bit next q chain_in} [list 1 $recent_high_next $recent_high_q $scan_in 0 $recent_low_next $recent_low_q $recent_high_q] {
  add_gate "u_ctrl.copy_recent\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 $location [dict create \
    CLK $clock D $next RESET_B $apb_reset SCD $chain_in SCE $scan_enable Q $q]
}
$clock setDoNotTouch 1
[lindex $chain_next 0] disconnect
[lindex $chain_next 0] connect $recent_low_q
set both_n [new_net eco2_start_recent_both_n]
add_gate eco2_start_recent_both sg13g2_nand2_1 $location [dict create A $recent_high_q B $recent_low_q Y $both_n]
add_gate eco2_start_recent_high_gate sg13g2_nand2_1 $location [dict create A $launch_n B $both_n Y $recent_high_next]
set high_only_n [new_net eco2_start_recent_high_only_n]
add_gate eco2_start_recent_high_only sg13g2_nand2b_1 $location [dict create A_N $recent_low_q B $recent_high_q Y $high_only_n]
add_gate eco2_start_recent_low_gate sg13g2_nand2_1 $location [dict create A $launch_n B $high_only_n Y $recent_low_next]
set recent [new_net eco2_start_recent]
add_gate eco2_start_recent_gate sg13g2_or2_1 $location [dict create A $recent_high_q B $recent_low_q X $recent]
set requeue [new_net eco2_start_requeue]
add_gate eco2_start_requeue_gate sg13g2_and3_1 [$start getLocation] [dict create \
  A $reset_net B [q_net {u_ctrl.copy_start$_DFFE_PN0P_}] C $recent X $requeue]
gate_next_state $start eco2_start_pending sg13g2_or2_1 A X [dict create B $requeue]
lappend endpoints "[$start getName]/D"

puts "ECO 2 cells: [llength $added_cells] added ([join $added_cells {, }])"
puts "ECO 2 cells: [llength $removed_cells] removed ([join $removed_cells {, }])"

time_change [lsearch -all -inline $added_cells eco2_*]

source [file join [file dirname [info script]] eco_close.tcl]
