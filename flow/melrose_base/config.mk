export DESIGN_NICKNAME = melrose_base
# Global route holds back no Metal5 on this revision (flow/common.mk).
export MELROSE_METAL5_ADJUSTMENT = 0
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
