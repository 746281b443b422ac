# ============================================================================
# metal.mk: a release built as a metal-only change of its base
# ============================================================================

# Once the base layers are fixed, a release changes metal alone. The base
# layout is rebuilt from the base commit's own files in a clean
# environment, and the patch of the current RTL goes onto its spare cells.
# The patch steps also serve the metal-only test of metal_test.mk.

METAL_LEFS   := $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

# The patch maps onto the gate kinds of the spare groups, the flop aside
SPARE_GATES  := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
                AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R

# The patch with one cell added must stop at the comparison with the base
METAL_BAD_EDITS := tests/cases/eco_metal_bad_cell.tcl

# ----------------------------------------------------------------------------
# Patch steps
# ----------------------------------------------------------------------------

# The patch is the new netlist's cone of each changed point, cut where the
# base computes the same function, synthesized onto the spare gate kinds
# and set on the nearest free spares. Only the touched nets are routed
# again, and the result is simulated against the new netlist.

# $(1) flow folder of the base, $(2) new netlist, $(3) flow folder of the
# patched layout
metal_args = --base $(1)/final.v --new $(2) --layout $(1)/final.def --lef $(METAL_LEFS) --out $(3)/patch

define metal_patch
	@rm -rf $(3)/patch && mkdir -p $(3)/patch
	python3 scripts/eco/patch.py extract $(call metal_args,$(1),$(2),$(3)) > $(3)/patch/extract.log
	$(call patch_synth_run,$(3)/patch,$(SPARE_GATES))
	python3 scripts/eco/patch.py place $(call metal_args,$(1),$(2),$(3)) --kinds $(SPARE_GATES) > $(3)/patch/place.log
	FLOW_OUT=$(3) ECO_BASE_DB=$(1)/final.odb ECO_PATCH=$(3)/patch/edits.tcl \
	    $(call pnr_run,flow/metal_eco.tcl,$(3)/metal_eco.log)
	python3 scripts/eco/patch.py check --base $(3)/final.v --new $(2) --out $(3)/patch --seed 31
	python3 scripts/eco/patch.py rename --base $(3)/final.v --new $(2) --out $(3)/patch \
	    --to $(3)/final_named.v
	python3 scripts/eco/patch.py usage --base $(1)/final.v --new $(2) --patched $(3)/final.v \
	    --layout $(3)/final.def --lef $(METAL_LEFS) --eco-report $(3)/reports/metal_eco.rpt --out $(3)/patch
	@sed -n '1,2p;3,/^$$/p' $(3)/patch/patch_report.txt
endef

# $(1) flow folder of the base, $(2) flow folder of the patched layout,
# $(3) output folder, $(4) name of the target
define metal_bad_run
	@rm -rf $(3) && mkdir -p $(3)
	@if FLOW_OUT=$(3) ECO_BASE_DB=$(1)/final.odb \
	    ECO_PATCH="$(2)/patch/edits.tcl $(METAL_BAD_EDITS)" \
	    $(call pnr_run,flow/metal_eco.tcl,$(3)/metal_eco.log) > /dev/null; then \
	    echo "$(4): a patch that adds a cell passed"; false; fi
	@grep -q '^ECO cells edits    1 added' $(3)/reports/metal_eco.rpt \
	    || { echo "$(4): the comparison with the base did not name the added cell"; false; }
	@echo "$(4): the added cell was found"
endef

ifneq ($(METAL_BASE),)

METAL_DIR    := $(BUILD)/base
METAL_SRC    := $(METAL_DIR)/src
METAL_BUILD  := $(abspath $(METAL_DIR)/build)
METAL_FLOW   := $(METAL_BUILD)/flow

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

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/metal.stamp
	$(call metal_patch,$(METAL_FLOW),$(SYNTH_NETLIST),$(FLOW_OUT))

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

METAL_BAD_OUT := $(BUILD)/metal_bad

.PHONY: metal-bad
metal-bad: $(FLOW_OUT)/final.odb
	$(call metal_bad_run,$(METAL_FLOW),$(FLOW_OUT),$(METAL_BAD_OUT),metal-bad)

endif
