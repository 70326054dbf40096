source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
log_cmd read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(MELROSE_SDC)
set_propagated_clock [all_clocks]
# The flow's wire model (flow/wire_rc.tcl), which the resizer's estimates of
# the nets that it changes read. The platform's stock figures read long
# Metal5 nets at about half their extracted capacitance.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
log_cmd remove_fillers
log_cmd global_route -start_incremental

# PARASITICS
# The sign-off command's own extraction of this database is read for each
# corner over the global route estimate, which stays in use only for the
# nets that the resizer changes. Without it the resizer would time a
# changed net with no wire. The flow's extraction read setup about 0.5 ns
# better than sign-off (r06).
# Once parasitics are estimated, the estimator records each net that a
# database edit touches, and a resizer command stops on a record that is
# not empty (EST-0104, inconsistent parasitics state). The global route
# estimate leaves the record as it is; the placement estimate clears it.
# So each load starts with a placement estimate, which the global route
# estimate and the extraction then replace, and a cell made or changed
# with odb calls (the tap stages of eco.tcl, the SRAM branch root) leaves
# no record for the resizer commands after the next load.
proc load_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
  sta::worst_slack_cmd max
}

# A stage may change the routed database on the sign-off parasitics before
# the resizer starts (eco.tcl: the tap stages).
if {[llength [info procs ::eco_prepare]]} {
  ::eco_prepare
}

puts "Parasitics: placement estimate, global route estimate, sign-off extraction at $::env(CORNERS)"
load_parasitics

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f TNS %.1f, hold WNS %.3f TNS %.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_eco_$stage.rpt
}

report_corners before

# CELL STATE BEFORE REPAIR
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
if {[info exists ::eco_prepared]} {
  foreach name $::eco_prepared {
    dict unset before $name
  }
}

# CLOCK NETS
# The tree is left as it is.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# Pins over their slew or capacitance limit, inputs or outputs.
proc violating_pins {direction} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "*VIOLATED*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin ne "" && [get_property $pin direction] eq $direction} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  # In name order: the pin handles are addresses, whose order changes from
  # run to run and with it the names of the buffers inserted (r12).
  set sorted {}
  foreach name [lsort [dict keys $pins]] {
    lappend sorted [dict get $pins $name]
  }
  return $sorted
}
