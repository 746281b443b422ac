# ============================================================================
# flow.mk: floorplan, placement, clock tree, routing and GDS
# ============================================================================

include tools/pnr.mk

# The netlist path is that of the synthesis target. The block's own paths
# are set here and not taken from the environment, because a make of the
# other block exports its paths to the make that it starts for this one.
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
FLOW_OUT      := $(BUILD)/flow
FLOW_THREADS  ?= $(PNR_THREADS)
ECO_EDITS     ?=

FLOW_DESIGN   := $(DESIGN)

export SYNTH_NETLIST FUNC_SDC SHIFT_SDC FLOW_OUT FLOW_THREADS ECO_EDITS FLOW_DESIGN

FLOW_COMMON := flow/setup.tcl flow/libraries.tcl flow/$(DESIGN).cfg.tcl $(FUNC_SDC) $(wildcard constraints/*.sdc) \
               $(FLOW_OUT)/settings.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hash of its inputs and is rewritten only when that
# hash changes. The stamp of the stage before is one of the inputs, so a
# change travels down the flow.
#
# The hash also covers the input names, which are taken as they stand in
# the default folders. A copy of the flow in another folder, with its own
# netlist, then keeps its stamps and its run ids.
stamp_names = -e 's|  $(SYNTH_NETLIST)$$|  $(BUILD)/synth/$(DESIGN).v|' \
              -e 's|  $(FLOW_OUT)/|  $(BUILD)/flow/|'

define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed $(stamp_names) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Settings that reach the stages through their environment, so that a new
# core period redoes the layout
$(FLOW_OUT)/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "CORE_PERIOD_PS $(CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/floorplan.stamp: $(FLOW_COMMON) $(SYNTH_NETLIST) flow/floorplan.tcl flow/spares.tcl flow/scan_swap.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/place.stamp: $(FLOW_COMMON) $(FLOW_OUT)/floorplan.stamp flow/place.tcl flow/pins.tcl flow/pins_release_1_0.txt \
                          $(wildcard flow/pins_$(DESIGN).txt) flow/scan_stitch.tcl flow/isolation.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/cts.stamp: $(FLOW_COMMON) $(FLOW_OUT)/place.stamp flow/cts.tcl tools/pnr.mk FORCE
	$(content_stamp)

$(FLOW_OUT)/route.stamp: $(FLOW_COMMON) $(FLOW_OUT)/cts.stamp flow/route.tcl FORCE
	$(content_stamp)

$(FLOW_OUT)/eco.stamp: $(FLOW_COMMON) $(FLOW_OUT)/route.stamp flow/eco.tcl $(ECO_EDITS) FORCE
	$(content_stamp)

$(FLOW_OUT)/finish.stamp: $(FLOW_COMMON) $(FLOW_OUT)/eco.stamp flow/finish.tcl FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A release that changes metal alone takes its floorplan, placement and
# routing from its base (metal.mk) instead.
ifeq ($(METAL_BASE),)

LAYOUT_STAGES := floorplan place cts route eco finish gds

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_OUT)/floorplan.log)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/place.stamp | $(FLOW_OUT)/floorplan.odb
	$(call pnr_run,flow/place.tcl,$(FLOW_OUT)/place.log)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp | $(FLOW_OUT)/placed.odb
	$(call pnr_run,flow/cts.tcl,$(FLOW_OUT)/cts.log)

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/route.stamp | $(FLOW_OUT)/cts.odb
	$(call pnr_run,flow/route.tcl,$(FLOW_OUT)/route.log)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp | $(FLOW_OUT)/routed.odb
	$(call pnr_run,flow/eco.tcl,$(FLOW_OUT)/eco.log)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/finish.stamp | $(FLOW_OUT)/eco.odb
	$(call pnr_run,flow/finish.tcl,$(FLOW_OUT)/finish.log)

.PHONY: cts route eco
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/routed.odb
eco: $(FLOW_OUT)/eco.odb

endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The layer file takes the kit's LEF files by their full paths, since the
# paths in the kit's own copy count from the DEF's folder.
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LEF_FILES := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS_FILES := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FLOW_OUT)/asap7.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEF_FILES),<lef-files>$(lef)</lef-files>)|' $< > $@

# The register files have no layout of their own and stay empty cells
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb $(FLOW_OUT)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	    -rd design_name=$(DESIGN) -rd in_def=$(FLOW_OUT)/final.def \
	    -rd in_files="$(KIT_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FLOW_OUT)/asap7.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/gds.log 2>&1 \
	    || (tail -n 20 $(FLOW_OUT)/gds.log; false)

.PHONY: floorplan place finish gds
floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/placed.odb
finish: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/placed.odb
	CHECK_DB=$(FLOW_OUT)/floorplan.odb CHECK_STAGE=floorplan \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_OUT)/check_floorplan.log)
	@grep -E "^(PASS|FAIL|MISS|[0-9]+ passed)" $(FLOW_OUT)/check_floorplan.log
	CHECK_DB=$(FLOW_OUT)/placed.odb CHECK_STAGE=placed \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_OUT)/check_placed.log)
	@grep -E "^(PASS|FAIL|MISS|scan chain|[0-9]+ passed)" $(FLOW_OUT)/check_placed.log

# The check must see each fault that the bad case puts into the placed design
check-floorplan-bad: $(FLOW_OUT)/placed.odb
	@if CHECK_DB=$(FLOW_OUT)/placed.odb CHECK_STAGE=placed CHECK_EDITS=tests/cases/floorplan_bad.tcl \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_OUT)/check_bad.log) > /dev/null; then \
	    echo "check_floorplan passed a bad layout"; false; fi
	@for item in $$(grep -v '^#' tests/cases/floorplan_bad.expect); do \
	    grep -q "^FAIL $$item:" $(FLOW_OUT)/check_bad.log || { echo "check_floorplan missed $$item"; false; } || exit 1; \
	done
	@echo "check_floorplan found every fault of the bad case"

# ----------------------------------------------------------------------------
# Clock-tree trial
# ----------------------------------------------------------------------------

# Arrivals, slack and the global route's use of M6 over the SRAM columns,
# read on the clock tree's database before anything is routed
TRIAL_OUT ?= $(FLOW_OUT)/trial

.PHONY: trial
trial: $(FLOW_OUT)/cts.odb
	@mkdir -p $(TRIAL_OUT)
	TRIAL_OUT=$(TRIAL_OUT) $(call pnr_run,flow/trial.tcl,$(TRIAL_OUT)/trial.log)
	CLOCK_DB=$(FLOW_OUT)/cts.odb CLOCK_REPORT_DIR=$(TRIAL_OUT) CLOCK_MODE=func CLOCK_SDC=$(FUNC_SDC) CLOCK_CORNER=slow \
	    $(call pnr_run,flow/clock_report.tcl,$(TRIAL_OUT)/clock_func_slow.log)
	@sed -n '1,/^insertion/p' $(TRIAL_OUT)/clock_func_slow.rpt
	@cat $(TRIAL_OUT)/summary.rpt $(TRIAL_OUT)/columns.rpt

# ----------------------------------------------------------------------------
# ECO on a damaged copy
# ----------------------------------------------------------------------------

ECO_BAD_OUT   ?= $(BUILD)/eco_bad
ECO_BAD_EDITS ?= tests/cases/eco_bad.tcl

# The edits of the bad case must make setup fail at the slow corner and
# shift-mode hold at the fast one, and the ECO must leave no check failing.
.PHONY: eco-bad
eco-bad: $(FLOW_OUT)/routed.odb
	@rm -rf $(ECO_BAD_OUT)/reports
	@mkdir -p $(ECO_BAD_OUT)
	cp $(FLOW_OUT)/routed.odb $(FLOW_OUT)/routed.def $(ECO_BAD_OUT)/
	FLOW_OUT=$(ECO_BAD_OUT) ECO_EDITS=$(ECO_BAD_EDITS) \
	    $(call pnr_run,flow/eco.tcl,$(ECO_BAD_OUT)/eco.log)
	@sed -n '1,/^failing/p' $(ECO_BAD_OUT)/reports/eco_before.rpt
	@awk '$$1 == "func" && $$2 == "slow" && $$3 == "setup" && $$6 > 0 { found = 1 } END { exit !found }' \
	    $(ECO_BAD_OUT)/reports/eco_before.rpt || { echo "eco-bad: no setup miss before the repair"; false; }
	@awk '$$1 == "shift" && $$2 == "fast" && $$3 == "hold" && $$6 > 0 { found = 1 } END { exit !found }' \
	    $(ECO_BAD_OUT)/reports/eco_before.rpt || { echo "eco-bad: no shift-mode hold miss before the repair"; false; }
	@sed -n '1,/^failing/p' $(ECO_BAD_OUT)/reports/eco_after.rpt
	@grep -q '^failing 0$$' $(ECO_BAD_OUT)/reports/eco_after.rpt \
	    || { echo "eco-bad: checks still fail after the repair"; false; }
	@echo "eco-bad: every miss of the bad case repaired"
