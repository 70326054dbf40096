# FAILURES
set failures 0
proc fail {message} {
  global failures
  puts "CI FAIL: $message"
  incr failures
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Object queries that match nothing are recorded while the SDC is read.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unchecked_$query
  proc $query {args} [format {
    set found [uplevel 1 [list ::unchecked_%1$s {*}$args]]
    if {![llength $found]} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc $::env(CI_SDC)
foreach query $empty_queries {
  fail "$::env(CI_SDC) matches nothing: $query"
}
source $::env(LAYER_PARASITICS_FILE)

# UNCONSTRAINED PATHS
# Flags: inputs without delay, outputs without delay, multiple clocks,
# unclocked registers, unconstrained endpoints, loops, generated clocks.
# Missing input delays are left out because the resets carry a
# set_max_delay bound instead. An endpoint needs a constraint in one mode
# only (scan inputs are timed in shift alone), so the endpoints are written
# out and compared across the modes afterwards.
foreach {kind flags} {
  "outputs without set_output_delay" {0 1 0 0 0 0 0}
  "registers without a clock" {0 0 0 1 0 0 0}
  "combinational loops" {0 0 0 0 0 1 0}
  "generated clocks without a master" {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    set items [lrange $finding 1 end]
    fail "$kind ([llength $items]): [lrange $items 0 9]"
  }
}
set endpoints {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend endpoints {*}[lrange $finding 1 end]
}
set stream [open $::env(CI_ENDPOINTS) w]
puts $stream [join [lsort $endpoints] \n]
close $stream
puts "[llength $endpoints] endpoints unconstrained in this mode, listed in $::env(CI_ENDPOINTS)"

# SUPPLY CONNECTIONS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins are on no net after global_connect"
}

# LEGAL PLACEMENT AND GRID
# The cells are legalised in this session only, so that check_placement
# judges the macros and rows as detailed placement will find them, and the
# grid check sees every cell on its rails.
# check_placement leaves out overlaps between macros, so those, the core
# edge and the manufacturing grid are checked here.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] reaches outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {detailed_placement} message]} {
  fail "detailed_placement: $message"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

puts [expr {$failures ? "CI CHECKS FAILED ($failures)" : "CI CHECKS PASSED"}]
