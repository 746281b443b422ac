# ============================================================================
# Makefile: build, check and sign off wakefield_dq
# ============================================================================

DESIGN   := wakefield_dq
BUILD    := build
SIGNOFF  := signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# One layout is signed off at each speed grade, by a configuration of its
# own whose func mode sets the core period (CORE_PERIOD_PS). Synthesis and
# layout use the period of the fastest grade; the project's checks take
# that of the grade named by GRADE.
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_1g
LAYOUT_CONFIG   := $(DESIGN)_1g
GRADE           ?= $(LAYOUT_CONFIG)

# $(1) configuration name; its func mode's core period in ps
config_period = $(shell python3 -c 'import sys, tomllib; \
                  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
                  print(next(m["vars"]["CORE_PERIOD_PS"] for m in modes if m["name"] == "func"))' \
                  signoff/$(1).toml 2>/dev/null)

LAYOUT_PERIOD_PS := $(call config_period,$(LAYOUT_CONFIG))
GRADE_PERIOD_PS  := $(call config_period,$(GRADE))
$(if $(LAYOUT_PERIOD_PS),,$(error no core period in the func mode of signoff/$(LAYOUT_CONFIG).toml))
$(if $(GRADE_PERIOD_PS),,$(error no core period in the func mode of signoff/$(GRADE).toml))
GRADE_PERIOD_NS  := $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')

# Synthesis, layout and every script that reads the constraints
CORE_PERIOD_PS := $(LAYOUT_PERIOD_PS)
export CORE_PERIOD_PS

# A release after tape-out is a metal-only change of the layout of this
# commit (metal.mk). Empty while the layout is built from the RTL, as in
# release 1.3, a new base of all layers.
METAL_BASE :=

# The kit is read where the flow installation keeps it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all help
all: place

help:
	@echo "make synth | equiv | floorplan | place | cts | route | eco | finish | gds | views | clock-report | signoff | model | ci"
	@echo "make dropin | pin-table | pictures | signoff-scripts GRADE=$(DESIGN) or $(DESIGN)_1g"
	@echo "make metal-base | metal-bad (a release that changes metal alone)"

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
