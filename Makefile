# ============================================================================
# Makefile: build, check and sign off wakefield_dq
# ============================================================================

DESIGN   := wakefield_dq
BUILD    := build
SIGNOFF  := signoff/$(DESIGN).toml

# The kit is read where the flow installation keeps it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all help
all: place

help:
	@echo "make synth | equiv | floorplan | place | cts | route | eco | finish | gds | views | clock-report | signoff | model | ci"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
