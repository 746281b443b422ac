# ============================================================================
# Makefile: build, check and sign off wakefield_dq
# ============================================================================

# Two blocks come from one RTL: the base, and the deep derivative with
# twice the thread banks and store check (make DESIGN=wakefield_dq_deep).
DESIGN   ?= wakefield_dq
DESIGNS  := wakefield_dq wakefield_dq_deep
$(if $(filter $(DESIGN),$(DESIGNS)),,$(error DESIGN is one of $(DESIGNS)))

ifeq ($(DESIGN),wakefield_dq_deep)
BUILD       := build/deep
DESIGN_JSON := design_deep.json
else
BUILD       := build
DESIGN_JSON := design.json
endif
SIGNOFF  := signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# One layout is signed off at each speed grade, by a configuration of its
# own whose func mode sets the core period (CORE_PERIOD_PS). Synthesis and
# layout use the period of the fastest grade; the project's checks take
# that of the grade named by GRADE.
# The deep block has one grade, 0.8 GHz.
ifeq ($(DESIGN),wakefield_dq_deep)
SIGNOFF_CONFIGS := $(DESIGN)
LAYOUT_CONFIG   := $(DESIGN)
else
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_1g
LAYOUT_CONFIG   := $(DESIGN)_1g
endif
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

# Core period of every grade, for the scripts that time them all
GRADE_PERIODS_PS := $(sort $(foreach config,$(SIGNOFF_CONFIGS),$(call config_period,$(config))))
export GRADE_PERIODS_PS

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
