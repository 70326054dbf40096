# CLOCK NET RULES
# The tree builder gives its upper levels a double-spacing rule, and the
# global router then gives those up one net at a time, restarting its
# congestion iterations for each. The builder's nets route on the default
# rule. The top tree keeps its own rule, CLK_TOP.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "CLK_TOP"} {
    $net setNonDefaultRule NULL
  }
}

source [file join [file dirname [info script]] sram_antenna.tcl]

# ROUTING RESOURCES
# Detailed route did not converge with 5% held back on every layer. Global
# route had packed Metal2 and Metal3 and left Metal4 at 9%, so the router
# could not reach pins through them. Metal2 and Metal3 now hold back 55%
# and 30% for pin access, which moves long wires up. Metal5 is the
# only horizontal layer across the SRAM rows and stays at 5%. With 0.4 on
# Metal3, one GCell overflowed on both revisions (r05). With 0.6 and 0.35,
# the final revision of r06 overflowed by 68 GCells at the side channels
# under the data row and in the fetch channel, and the incremental global
# route after repair then ran for over half an hour without ending. Set
# here and not in FASTROUTE_TCL, which the placer reads too.
# Metal5 carries no cell or SRAM pin, so what it holds back is margin for
# the detailed router alone; MELROSE_METAL5_ADJUSTMENT sets it for each
# revision (flow/common.mk).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 $::env(MELROSE_METAL5_ADJUSTMENT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# TIMING REPAIR
# The stock step calls repair_timing_helper after global routing, which
# repairs setup without a bound. It is replaced by the flow's own repair.
source [file join [file dirname [info script]] repair.tcl]
proc ::repair_timing_helper {args} {
  melrose_repair_timing grt
}
