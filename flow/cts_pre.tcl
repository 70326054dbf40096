# SRAM CLOCK PINS
# The SRAM clock pins leave the clk net before the tree is built, so that
# the tree balances registers only. They get an early branch of their own
# afterwards (sram_clock.tcl).
set block [ord::get_db_block]
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  $clock_pin disconnect
  $clock_pin connect $sram_net
  incr moved
}
puts "SRAM clock pins moved to clk_sram: $moved"

# STAGE CLOCK GATES
# Cloned here and not before placement repair, because the placed timing is
# judged with ideal clocks and the copies' enable nets would count against
# it unrepaired. The enable nets are buffered before the tree is built.
source [file join [file dirname [info script]] gate_clone.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement

# TREE SCOPE
# The builder gave each gated net of 2 to 8 registers a subtree of three
# buffers (r13), and it balances gated nets against nothing. It now builds
# clk and pclk only, and each gated net gets a single leaf buffer after the
# tree (cts_post.tcl). CTS_ARGS replaces the flow's own arguments, so the
# cluster and distance settings are repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets {clk pclk}]
