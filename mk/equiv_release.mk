# ============================================================================
# equiv_release.mk: base RTL against the netlist of release 1.3
# ============================================================================

# The sizes became parameters of the top after release 1.3, so the base's
# RTL at 256 and 32 entries is proved equal to that release's netlist. The
# release is synthesized again from its own committed files, in a clean
# environment, and its synthesis stages serve as the proof's hints. Its
# SRAM and gate instances take their later names first.
RELEASE_1_3 := 5316619

EQUIV_RELEASE_DIR   := $(BUILD)/release_1_3
EQUIV_RELEASE_SRC   := $(EQUIV_RELEASE_DIR)/src
EQUIV_RELEASE_BUILD := $(abspath $(EQUIV_RELEASE_DIR)/build)
EQUIV_RELEASE_NET   := $(EQUIV_RELEASE_BUILD)/synth/wakefield_dq.v
EQUIV_RELEASE_OUT   := $(EQUIV_RELEASE_DIR)/equiv

# The release was synthesized with eight threads, which this run repeats
EQUIV_RELEASE_THREADS := 8

equiv_release_make = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
                     $(MAKE) --no-print-directory -C $(EQUIV_RELEASE_SRC) BUILD=$(EQUIV_RELEASE_BUILD) \
                     THREADS=$(EQUIV_RELEASE_THREADS)

$(EQUIV_RELEASE_DIR)/commit: FORCE
	@mkdir -p $(dir $@)
	@git rev-parse --verify $(RELEASE_1_3)^{commit} > $@.new
	@if cmp -s $@.new $@ && test -f $(EQUIV_RELEASE_SRC)/Makefile; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_RELEASE_SRC)/Makefile: $(EQUIV_RELEASE_DIR)/commit
	rm -rf $(EQUIV_RELEASE_SRC) && mkdir -p $(EQUIV_RELEASE_SRC)
	git archive $(RELEASE_1_3) | tar -x -C $(EQUIV_RELEASE_SRC)
	@touch $@

.PHONY: release-1-3-netlist equiv-release
release-1-3-netlist: $(EQUIV_RELEASE_SRC)/Makefile
	@echo "release 1.3 ($(RELEASE_1_3)) in $(EQUIV_RELEASE_SRC), synthesized in $(EQUIV_RELEASE_BUILD)"
	$(equiv_release_make) synth
	@test -f $(EQUIV_RELEASE_NET)

# Only the base has a release 1.3 to be equal to. The reference reads a
# copy of the RTL of its own.
equiv-release: RTL_COPY = $(addprefix $(EQUIV_RELEASE_OUT)/rtl/,$(notdir $(RTL)))
equiv-release: release-1-3-netlist
	$(if $(filter wakefield_dq,$(DESIGN)),,$(error equiv-release proves the base block only))
	@rm -rf $(EQUIV_RELEASE_OUT) && mkdir -p $(EQUIV_RELEASE_OUT)/in $(EQUIV_RELEASE_OUT)/rtl
	@cp $(RTL) $(EQUIV_RELEASE_OUT)/rtl/
	@echo "equivalence: the RTL of this commit against release 1.3's netlist in $(EQUIV_RELEASE_OUT)"
	@$(call equiv_reference,$(EQUIV_RELEASE_OUT)/in/reference.v)
	@sed -f scripts/release_1_3_names.sed $(EQUIV_RELEASE_NET) > $(EQUIV_RELEASE_OUT)/release_1_3.v
	@echo "$$(diff $(EQUIV_RELEASE_NET) $(EQUIV_RELEASE_OUT)/release_1_3.v | grep -c '^>') instances renamed"
	@$(call equiv_netlist,$(EQUIV_RELEASE_OUT)/release_1_3.v,$(EQUIV_RELEASE_OUT)/in/netlist.v)
	@cp -r $(EQUIV_RELEASE_BUILD)/synth/stages $(EQUIV_RELEASE_OUT)/in/stages
	@$(call equiv_job,$(EQUIV_RELEASE_OUT)/job.yaml)
	@$(call equiv_run,$(EQUIV_RELEASE_OUT))
	@tail -n 1 $(EQUIV_RELEASE_OUT)/run.log | tee $(EQUIV_RELEASE_OUT)/result.txt
