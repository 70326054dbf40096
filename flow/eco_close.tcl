# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move and the routing around them stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every net of a new, resized or moved cell, and on a cell that only
# changed connections, the nets of the pins that changed.
set reroute [dict create]
set added 0
set resized 0
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [cell_state $inst] master location nets
  if {![dict exists $before $name]} {
    incr added
    set changed $nets
  } else {
    lassign [dict get $before $name] old_master old_location old_nets
    dict unset before $name
    set changed {}
    if {$old_master ne $master || $old_location ne $location} {
      incr resized
      set changed [concat $old_nets $nets]
    } elseif {$old_nets ne $nets} {
      incr reconnected
      foreach old $old_nets new $nets {
        if {$old ne $new} {
          lappend changed $old $new
        }
      }
    }
  }
  foreach net $changed {
    dict set reroute $net 1
  }
}
dict for {name state} $before {
  foreach net [lindex $state 2] {
    dict set reroute $net 1
  }
}

# SRAM CLOCK PINS
# The router finds the access to the SRAMs' pins once for each kind of
# macro, and a routed clock wire on one macro's pin then leaves no access
# for another whose clock net is routed again (final revision of r15,
# DRT-1231 on code_b2 when the branch round padded code_b3). Where one
# SRAM clock net is routed again, all of them are.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm A_CLK] getNet]
    if {$net ne "NULL"} {
      lappend sram_clock_nets [$net getName]
    }
  }
}
foreach name $sram_clock_nets {
  if {[dict exists $reroute $name]} {
    foreach other $sram_clock_nets {
      dict set reroute $other 1
    }
    break
  }
}

# The global router has already removed the wires of the nets it saw
# change. This catches any other.
set changed_nets 0
set unrouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Cells added $added, resized or moved $resized, reconnected $reconnected, removed [dict size $before]"
puts "Nets changed $changed_nets, of which $unrouted still had their wires"

# ROUTING
source [file join [file dirname [info script]] guides.tcl]

# On the final revision of r06 the changed nets left some GCells over
# capacity and global route stopped. Detailed route takes them as they are.
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# NETS ON A NON-DEFAULT RULE
# Detailed route does not keep the wires of a routed net on a non-default
# rule (CLK_TOP, flow/clock_top.tcl) whole: after a round some of those
# nets are open, though the router reports no violation. On the platform's
# gcd with 40 nets on a double-width rule, a round with no edits left 9 of
# them open, and none when their wires were removed first. So each
# detailed route below starts with those nets unrouted and routes them
# from their guides.
proc route_detailed {args} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "Nets on a non-default rule routed again: $unrouted"
  clear_congested_guides
  log_cmd detailed_route {*}$args
}
route_detailed {*}$route_args

# ANTENNAS
set iteration 1
if {[repair_antennas]} {
  route_detailed {*}$route_args
}
while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_detailed {*}$route_args
  incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed] || [file size $::env(REPORTS_DIR)/5_route_drc.rpt] > 0} {
  write_db $::env(RESULTS_DIR)/5_route-failed.odb
  error "Routing is open or has violations, see 5_route_drc.rpt"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
