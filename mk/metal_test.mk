# ============================================================================
# metal_test.mk: test patch in metal on this commit's layout
# ============================================================================

# While the layout is built from the RTL, a test change of the RTL goes
# onto the spare cells of this commit's own layout by the steps of a
# metal-only release (metal.mk). The change is that of release 1.2 in
# shape: a CTRL bit copied into the core domain and held with the 16
# counter enables, and a new revision, one above the block's own. It
# serves both blocks, since it edits only files that they share.
ifeq ($(METAL_BASE),)

METAL_TEST         := $(BUILD)/metal_test
METAL_TEST_CHANGE  := tests/cases/metal_patch.patch
METAL_TEST_SYNTH   := $(METAL_TEST)/synth
METAL_TEST_FLOW    := $(METAL_TEST)/flow
METAL_TEST_NETLIST := $(METAL_TEST_SYNTH)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------

# The copy is synthesized with the settings, seed and activity of the main
# run. The change is a patch rather than a list of substitutions, so that
# an edit of the RTL that it no longer fits stops the run. The RTL and the
# activity are named in synth.mk, which make reads after this file, so
# they are expanded a second time.
.SECONDEXPANSION:
$(METAL_TEST_SYNTH)/inputs.stamp: $$(RTL) $(METAL_TEST_CHANGE) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) \
                                  $$(SYNTH_ACTIVITY) FORCE
	$(call hash_stamp,$(DESIGN) $(SYNTH_PARAMETERS) $(SYNTH_KEEP) seed=$(SYNTH_SEED) power=$(SYNTH_POWER) $(SLOW_LIBS) $(KIT_LEFS) CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(METAL_TEST_NETLIST): RTL_COPY = $(addprefix $(METAL_TEST_SYNTH)/rtl/,$(notdir $(RTL)))
$(METAL_TEST_NETLIST): $(METAL_TEST_SYNTH)/inputs.stamp
	@rm -f $@
	@rm -rf $(METAL_TEST_SYNTH)/rtl
	@mkdir -p $(METAL_TEST_SYNTH)/rtl
	@cp $(RTL) $(METAL_TEST_SYNTH)/rtl/
	patch -p2 -s -N -r - --no-backup-if-mismatch -d $(METAL_TEST_SYNTH)/rtl < $(METAL_TEST_CHANGE)
	@echo "synthesis: $(DESIGN) with $(METAL_TEST_CHANGE) into $(METAL_TEST_SYNTH)"
	@$(call synth_run,$(METAL_TEST_SYNTH))
	@cat $(METAL_TEST_SYNTH)/summary.txt

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The final views of this run are the base. The patch stage stops on any
# cell that is added, removed, moved or resized, and the check stops on a
# patched netlist that differs from the changed synthesis.
$(METAL_TEST_FLOW)/metal.stamp: $(FLOW_COMMON) $(FLOW_OUT)/final.odb $(METAL_TEST_NETLIST) \
                                $(wildcard scripts/eco/*.py) tools/patch_synth.tcl flow/metal_eco.tcl FORCE
	$(content_stamp)

# The revision ties of the deep block are under u_dq.
$(METAL_TEST_FLOW)/final.odb: metal_args += --revision $(DQ_PATH)u_regs.u_revision
$(METAL_TEST_FLOW)/final.odb: $(METAL_TEST_FLOW)/metal.stamp
	$(call metal_patch,$(FLOW_OUT),$(METAL_TEST_NETLIST),$(METAL_TEST_FLOW))

.PHONY: metal-test metal-test-bad metal-test-frozen
metal-test: $(METAL_TEST_FLOW)/final.odb
	@cat $(METAL_TEST_FLOW)/patch/spare_usage.txt

# The same patch with one cell added must stop at the comparison
metal-test-bad: $(METAL_TEST_FLOW)/final.odb
	$(call metal_bad_run,$(FLOW_OUT),$(METAL_TEST_FLOW),$(METAL_TEST)/bad,metal-test-bad)

# The sign-off command's own comparison of the patched layout with its base
metal-test-frozen: $(METAL_TEST_FLOW)/final.odb
	signoff run tests/cases/metal_test.toml --only frozen -D block=$(DESIGN) -D design_file=$(DESIGN_JSON) \
	    -D build=$(BUILD) --out $(METAL_TEST)/signoff

endif
