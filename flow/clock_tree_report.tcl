# CLOCK TREE REPORT ON A DATABASE
# Run through ORFS's run target, which provides the corners and libraries.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(MELROSE_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where the database is routed, else placement estimates.
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_report.tcl]
set slew_misses [report_clock_tree $::env(CLOCK_REPORT)]
foreach corner $::env(CORNERS) {
  set found [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $found max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $found min]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]
  puts [format "%s: setup WNS %.3f TNS %.1f, hold WNS %.3f TNS %.1f" $corner $setup $setup_total $hold $hold_total]
}

# TAPS
# Per-tap means of the gated and free registers at slow, in func mode.
if {$::env(CORNERS) eq "slow" && [string match *func* $::env(MELROSE_SDC)]} {
  source [file join [file dirname [info script]] clock_skew.tcl]
  report_clock_taps "in [file tail $::env(CLOCK_DB)]" [string map {_clock.rpt _taps.rpt} $::env(CLOCK_REPORT)]
}

# SRAM PIN TIMING
# The code RAM redirect path (address and enables, setup) and the hold at
# every SRAM input, at the corner loaded.
set sram_report [string map {_clock.rpt _sram.rpt} $::env(CLOCK_REPORT)]
set code_inputs [get_pins -quiet {u_mem.u_code_*.u_macro/A_ADDR* u_mem.u_code_*.u_macro/A_MEN u_mem.u_code_*.u_macro/A_REN u_mem.u_code_*.u_macro/A_WEN}]
set sram_inputs [get_pins -quiet {u_mem.*.u_macro/A_ADDR* u_mem.*.u_macro/A_DIN* u_mem.*.u_macro/A_BM* u_mem.*.u_macro/A_MEN u_mem.*.u_macro/A_REN u_mem.*.u_macro/A_WEN}]
if {[llength $code_inputs] != 96 || [llength $sram_inputs] != 1062} {
  error "SRAM pins: [llength $code_inputs] code RAM inputs of 96, [llength $sram_inputs] SRAM inputs of 1062"
}
set stream [open $sram_report w]
close $stream
foreach corner $::env(CORNERS) {
  report_checks -to $code_inputs -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $sram_report
  report_checks -to $sram_inputs -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $sram_report
  set paths [find_timing_paths -to $code_inputs -path_delay max -corner $corner]
  puts [format "code RAM inputs, setup at %s: %.3f ns" $corner [get_property [lindex $paths 0] slack]]
  set paths [find_timing_paths -to $sram_inputs -path_delay min -corner $corner]
  puts [format "SRAM inputs, hold at %s: %.3f ns" $corner [get_property [lindex $paths 0] slack]]
}

if {$slew_misses > 0} {
  error "$slew_misses clock pins over the transition limit"
}
