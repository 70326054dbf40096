export DESIGN_NICKNAME = melrose_final
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
# Placement density: at the common 0.60 the final revision's global route
# ended with overflow after the repair (GRT-0116, r09); at 0.55 it passed
# with no overflow and -0.063 ns (r10t).
export PLACE_DENSITY = 0.55
