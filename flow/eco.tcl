source [file join [file dirname [info script]] clock_skew.tcl]

# TAPS ON EXTRACTION
# The taps are balanced on placement estimates, and the router moves clock
# trunks whatever their rule. Each tap's mean register arrival is read
# again here on the extracted wires, and whole stages go ahead of the early
# taps. It runs as the routed database is opened (eco_open.tcl), timed on
# the sign-off parasitics (load_parasitics in eco_open.tcl). The stages
# count as added cells when the database is closed, so that they are
# legalized and routed.
proc eco_prepare {} {
  suppress_message STA 1651
  balance_taps load_parasitics "on extraction" eco_trim
  unsuppress_message STA 1651
  set ::eco_prepared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_tap_*_eco_trim_* [$inst getName]]} {
      lappend ::eco_prepared [$inst getName]
    }
  }
}

source [file join [file dirname [info script]] eco_open.tcl]

# A changed net is timed on its global route with the flow's wire model
# (eco_open.tcl), which is an estimate, so slew and capacitance are
# repaired with a margin.
log_cmd repair_design -slew_margin 20 -cap_margin 20

# A driver that repair_design leaves over its limit gets a buffer right
# after it, and a load still over its slew limit gets one right before it.
foreach pin [violating_pins output] {
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
    -buffer_name eco_drive -net_name eco_drive_net
}
foreach pin [violating_pins input] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name eco_load -net_name eco_load_net
  }
}

# PORT BUFFERS
# The scan chains are stitched after the flow buffers its ports, so a scan
# port can meet a register with nothing between them (scan_in[0],
# scan_in[7], scan_out[5] and scan_out[7] in r07). Each port whose net
# reaches anything but a buffer, a delay cell or a diode gets a buffer: an
# input port drives only the new buffer, and an output port is driven by
# one of its own. Ports held by a tie cell are left alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set bare 0
      break
    }
    if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} $master]} {
      set bare 1
    }
  }
  if {$bare} {
    puts "Port buffer on [$bterm getName]"
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 \
        -buffer_name eco_port -net_name eco_port_net
    } else {
      insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell sg13g2_buf_2 \
        -buffer_name eco_port -net_name eco_port_net
    }
  }
}

# Buffer removal is left out, so that setup repair cannot take back the
# buffers placed for the limits. With 100 passes, as in the flow, the repair
# of the final revision of r06 ended still gaining (-2.38 to -1.01 ns in 17
# seconds), so this round gets more. Every failing endpoint is worked on:
# on the worst alone the repair of r07 stopped on the first path it could
# not mend and left buffers of the smallest size driving up to 300 fF. A
# trial on r07's base took sign-off setup from -1.71 to -1.10 ns and TNS
# from -1116 to -175 ns.
# The nets that the repair changes are timed on their global route, so it
# aims at a margin of 0.05 ns. Each result is timed again on the sign-off
# command's extraction after routing (Makefile, LAST VIOLATIONS).
log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -max_passes $::env(MELROSE_ECO_SETUP_PASSES) -skip_last_gasp -skip_buffer_removal
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
report_corners repaired

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# SRAM BRANCH ON EXTRACTION
# The branch is balanced on placement estimates, and routing moved its
# offset by up to 0.2 ns (base of r07: 0.637 ns against 0.7 to 0.9, with
# the 14 pins spread over 0.40 ns). It is trimmed here on the extracted
# wires. Pads go behind the leaf buffer of each pin that is early by more
# than three quarters of a pad, and then stages go behind the branch root
# while the offset is over SRAM_CLOCK_OFFSET, or the stages ahead of the
# root are taken out while it is under. A pad sits on the buffer that it
# follows, so only a short net loses its extraction.
suppress_message STA 1651
set sram_pads 0
set pad_delay 0.12
for {set round 0} {$round < 3} {incr round} {
  load_parasitics
  set arrivals [sram_pin_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "SRAM branch round %d: pins spread %.3f ns, offset %.3f ns" $round \
    [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}] [sram_offset $arrivals]]
  set padded 0
  dict for {macro arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $pad_delay + 0.25)}]
    set last [[[[$block findInst $macro] findITerm A_CLK] getNet] getFirstOutput]
    set last [$last getInst]
    for {set pad 0} {$pad < $count} {incr pad} {
      set last [pad_behind $last clk_sram_eco_pad_[incr sram_pads]]
    }
    incr padded [expr {$count > 0}]
  }
  if {!$padded} break
}

set target $::env(SRAM_CLOCK_OFFSET)
set root [$block findInst clk_sram_root]
set last $root
for {set step 0} {$step <= 8} {incr step} {
  load_parasitics
  set offset [sram_offset [sram_pin_arrivals]]
  puts [format "SRAM clock offset on extraction %.3f ns after %d steps" $offset $step]
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  set ahead [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {$offset > $target + $::sram_ladder_span} {
    set last [pad_behind $last clk_sram_eco_stage_$step]
  } elseif {$offset < $target && [string match clk_sram_stage_* $ahead]} {
    remove_ahead $root
  } else {
    break
  }
}
set offset [trim_sram_root $target load_parasitics]
unsuppress_message STA 1651
if {abs($offset - $target) > 0.1} {
  puts [format "WARNING: SRAM clock offset %.3f ns misses the target of %.2f ns" $offset $target]
}

source [file join [file dirname [info script]] eco_close.tcl]
