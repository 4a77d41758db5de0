# Floorplan check case: south macros turned with their pins to the core edge

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export MACRO_SOUTH_ORIENT = R0
