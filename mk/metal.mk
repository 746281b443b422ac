# ============================================================================
# metal.mk: a release built as a metal-only change of its base
# ============================================================================

# Once the base layers are fixed, a release changes metal alone. The base
# layout is rebuilt from the base commit's own files in a clean
# environment, and the patch of the current RTL goes onto its spare cells.
ifneq ($(METAL_BASE),)

METAL_DIR    := $(BUILD)/base
METAL_SRC    := $(METAL_DIR)/src
METAL_BUILD  := $(abspath $(METAL_DIR)/build)
METAL_FLOW   := $(METAL_BUILD)/flow
METAL_PATCH  := $(FLOW_OUT)/patch
METAL_LEFS   := $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# The patch maps onto the gate kinds of the spare groups, the flop aside
SPARE_GATES  := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
                AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R

LAYOUT_STAGES := metal-base floorplan place finish gds

# The base takes neither this Makefile's core period nor its folders, and
# is built with the same thread counts as the release.
metal_make = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
             $(MAKE) --no-print-directory -C $(METAL_SRC) BUILD=$(METAL_BUILD) \
             THREADS=$(THREADS) FLOW_THREADS=$(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# The tree is extracted again only when the commit it holds changes
$(METAL_DIR)/commit: FORCE
	@mkdir -p $(dir $@)
	@git rev-parse --verify $(METAL_BASE)^{commit} > $@.new
	@if cmp -s $@.new $@ && test -f $(METAL_SRC)/Makefile; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/Makefile: $(METAL_DIR)/commit
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	git archive $(METAL_BASE) | tar -x -C $(METAL_SRC)
	@touch $@

.PHONY: metal-base
metal-base: $(METAL_SRC)/Makefile
	@echo "base $(METAL_BASE) in $(METAL_SRC), built in $(METAL_BUILD)"
	$(metal_make) finish gds

# Floorplan, placement and routing of the release are the base's
$(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/placed.odb $(FLOW_OUT)/routed.odb: $(FLOW_OUT)/%: $(METAL_FLOW)/%
	@mkdir -p $(FLOW_OUT)
	cp $(METAL_FLOW)/$(basename $*).* $(FLOW_OUT)/

$(METAL_FLOW)/%.odb:
	@test -f $@ || { echo "no $@: run make metal-base first"; false; }

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

$(FLOW_OUT)/metal.stamp: $(FLOW_COMMON) $(METAL_FLOW)/final.odb $(METAL_FLOW)/final.def $(SYNTH_NETLIST) \
                         $(wildcard scripts/eco/*.py) tools/patch_synth.tcl flow/metal_eco.tcl FORCE
	$(content_stamp)

# The patch is the new netlist's cone of each changed point, cut where the
# base computes the same function, synthesized onto the spare gate kinds
# and set on the nearest free spares. Only the touched nets are routed
# again, and the result is simulated against the new netlist.
metal_args = --base $(METAL_FLOW)/final.v --new $(SYNTH_NETLIST) --layout $(METAL_FLOW)/final.def \
             --lef $(METAL_LEFS) --out $(METAL_PATCH)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/metal.stamp
	@rm -rf $(METAL_PATCH) && mkdir -p $(METAL_PATCH)
	python3 scripts/eco/patch.py extract $(metal_args) > $(METAL_PATCH)/extract.log
	$(call patch_synth_run,$(METAL_PATCH),$(SPARE_GATES))
	python3 scripts/eco/patch.py place $(metal_args) --kinds $(SPARE_GATES) > $(METAL_PATCH)/place.log
	ECO_BASE_DB=$(METAL_FLOW)/final.odb ECO_PATCH=$(METAL_PATCH)/edits.tcl \
	    $(call pnr_run,flow/metal_eco.tcl,$(FLOW_OUT)/metal_eco.log)
	python3 scripts/eco/patch.py check --base $(FLOW_OUT)/final.v --new $(SYNTH_NETLIST) --out $(METAL_PATCH) --seed 31
	python3 scripts/eco/patch.py rename --base $(FLOW_OUT)/final.v --new $(SYNTH_NETLIST) --out $(METAL_PATCH) \
	    --to $(FLOW_OUT)/final_named.v
	@sed -n '1,/^$$/p' $(METAL_PATCH)/patch_report.txt

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# The patch with one cell added must stop at the comparison with the base
METAL_BAD_OUT   := $(BUILD)/metal_bad
METAL_BAD_EDITS := tests/cases/eco_metal_bad_cell.tcl

.PHONY: metal-bad
metal-bad: $(FLOW_OUT)/final.odb
	@rm -rf $(METAL_BAD_OUT) && mkdir -p $(METAL_BAD_OUT)
	@if FLOW_OUT=$(METAL_BAD_OUT) ECO_BASE_DB=$(METAL_FLOW)/final.odb \
	    ECO_PATCH="$(METAL_PATCH)/edits.tcl $(METAL_BAD_EDITS)" \
	    $(call pnr_run,flow/metal_eco.tcl,$(METAL_BAD_OUT)/metal_eco.log) > /dev/null; then \
	    echo "metal-bad: a patch that adds a cell passed"; false; fi
	@grep -q '^ECO cells edits    1 added' $(METAL_BAD_OUT)/reports/metal_eco.rpt \
	    || { echo "metal-bad: the comparison with the base did not name the added cell"; false; }
	@echo "metal-bad: the added cell was found"

endif
