# CLOCK TREE ADJUSTMENTS
set ::clock_tree_built 1
source [file join [file dirname [info script]] sram_clock.tcl]
set_propagated_clock [all_clocks]
tune_sram_branch

# The branch's global_connect leaves the estimate stale, and insert_buffer
# then stops on EST-0104.
estimate_parasitics -placement

# SINKS ON TRUNK NETS
# The tree builder hangs a few registers straight on a net that also feeds
# four or more leaf buffers across a wide area, where the clock-pin slew
# reached 447 ps at typical (r06). Each such group of sinks gets a leaf
# buffer of its own: 14 groups on the base of r06.
set trunk_sinks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "A"} {
      incr buffers
    } else {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$buffers >= 4 && [llength $sinks] > 0} {
    insert_buffer -load_pins [get_pins $sinks] -buffer_cell sg13g2_buf_8 \
      -buffer_name clkbuf_sink_[incr trunk_sinks] -net_name clknet_sink_$trunk_sinks
  }
}
puts "Sink groups moved off trunk nets: $trunk_sinks"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree exists. ORFS has unset SDC_FILE by this step.
source $::env(MELROSE_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
source [file join [file dirname [info script]] repair.tcl]
detailed_placement
estimate_parasitics -placement
melrose_repair_timing
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_tree $::env(REPORTS_DIR)/4_cts_clock.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
