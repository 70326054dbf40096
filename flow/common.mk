FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = melrose
export SDC_FILE = $(PROJECT_DIR)/constraints/melrose_func.sdc
export NUM_CORES ?= 4

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# WIRE MODEL
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# SYNTHESIS
# ABC's speed script: the area script rebuilt the issue and execute adders and
# comparators as long chains (0.66 ns worse placed, for 1.6 % less area).
# ABC's buffers are rebuilt by the resizer anyway, so they are removed.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8194
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
include $(FLOW_DIR)/floorplan.mk
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_place_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The stock macro placer still runs after our script, finds every macro
# fixed and only checks that the cells fit. Its halo must match ours.
export MACRO_PLACE_HALO = 19 5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# At 0.60 the final revision's global route overflowed after repair (GRT-0116,
# r09), and the base's stopped in the repair after global route on a
# router fault (GRT-0183, r14) with 1,932 skew pads. At 0.55 both passed,
# and the base's tree needed 897 pads (r14g).
export PLACE_DENSITY = 0.55
# Slew and capacitance are repaired with a margin from placement on, so
# that no net reaches routing close to the SDC's transition limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Release 1.2's global placement ended at an overflow of 0.21, reverted
# there on divergence right after its last timing-driven repair (r18). On
# the merged netlist that revert did not come: the base spread on to 0.10
# and left 22,000 slew and capacitance misses, which the repair after it
# met with 8,000 buffers (+9 % of cell area), and the final revision's ran
# past 17,000 iterations at 0.34 to 0.38. It now stops at 0.19.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.19
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
# Spare cell groups, one a grid point (plan: Spare cells).
export SPARE_PITCH = 150
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# TIMING REPAIR
# Hold is repaired at both corners with a small margin. scan_en is left free
# in the flow's copy of the functional SDC, so shift paths are repaired too.
export MELROSE_SCAN_FREE = 1
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0
export MELROSE_SETUP_TNS_PERCENT = 0
export MELROSE_SETUP_PASSES = 100
export MELROSE_GRT_SETUP_TNS_PERCENT = 100
export MELROSE_GRT_SETUP_PASSES = 1000
export MELROSE_ECO_SETUP_PASSES = 2000

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf cluster
# has at most 8 sinks and the trunk is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# Tree buffers are sized to their loads (plan: Clock tree cells). The
# builder's own choice was sg13g2_buf_16 throughout, most of them driving
# one or two loads (r13). Each gated net gets one sg13g2_buf_4 leaf buffer.
export CTS_BUF_LIST = sg13g2_buf_8
export CTS_GATED_LEAF_BUF = sg13g2_buf_4
# Top tree, regions and free register groups (plan: Clock tree structure).
# A free group's two stages match a gate copy and its leaf buffer: the gate
# and an sg13g2_buf_4 took 0.43 ns at slow, a size-1 buffer and an
# sg13g2_buf_8 0.29 ns (base trial of r21).
export CLOCK_REGIONS = 32
export CLOCK_REGION_WIDTH = 400
export CLOCK_TOP_STEP = 250
export CLOCK_ROOT_BUF = sg13g2_buf_16
export CLOCK_TOP_BUF = sg13g2_buf_8
export CLOCK_TAP_BUF = sg13g2_buf_8
export CLOCK_FREE_STAGE = sg13g2_dlygate4sd1_1
export CLOCK_FREE_LEAF = sg13g2_buf_8
# Spread of the clk register arrivals at slow (plan: Skew and transition).
export CLOCK_SKEW_BUDGET = 0.30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# The branch is trimmed again on the extraction after routing, with the
# root cell ladder, so it aims at the middle of 0.7 to 0.9 ns.
export SRAM_CLOCK_OFFSET = 0.80

# The port budgets follow the tree, so timing is repaired in POST_CTS_TCL
# after the SDC is read again. ORFS unsets SDC_FILE before that hook.
export SKIP_CTS_REPAIR_TIMING = 1
export MELROSE_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
# Share of Metal5 that global route holds back (global_route_pre.tcl). On
# the base revision the fetch channel's horizontal wires cross the
# TopMetal1 straps, whose via stacks to every rail take Metal5 tracks, and
# at 0.05 one GCell edge there stayed one wire over its capacity after 60
# congestion iterations (r25: GRT-0116 at x = 626 to 634 um, y = 266 to 274 um;
# the column x = 626 to 634 um held all the overflow from iteration 10 on).
# The base holds none back; the final revision routed at 0.05.
export MELROSE_METAL5_ADJUSTMENT ?= 0.05
# Metal2 has four times the sheet resistance of Metal4, so the most
# critical nets are steered to Metal4 and Metal5.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The platform list also holds decap cells, which the fill step must not
# place.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
