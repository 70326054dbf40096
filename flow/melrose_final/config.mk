export DESIGN_NICKNAME = melrose_final
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
