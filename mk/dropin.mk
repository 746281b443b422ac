# ============================================================================
# dropin.mk: abstract LEF against that of an earlier release
# ============================================================================

RELEASE_1_0 := 71dfa08
RELEASE_1_4 := 1195b10
RELEASE_1_5 := 174e9a7

# Reference of the drop-in check
# Every core takes release 1.5's abstract, so later layouts must keep its
# outline and pins exactly. Release 1.5 itself moved pins onto a smaller
# outline and was held to release 1.4 in the moved mode (DROPIN_RELEASE
# := 1_4, DROPIN_MODE := moved), which lists each shift.
DROPIN_RELEASE := 1_5
DROPIN_MODE    := exact

$(if $(RELEASE_$(DROPIN_RELEASE)),,$(error no commit RELEASE_$(DROPIN_RELEASE) for the drop-in reference))
$(if $(filter exact moved,$(DROPIN_MODE)),,$(error DROPIN_MODE is exact or moved))

# $(1) release, as in RELEASE_1_4
release_dir   = $(BUILD)/release_$(1)
release_src   = $(BUILD)/release_$(1)/src
release_build = $(abspath $(BUILD)/release_$(1)/build)
release_lef   = $(call release_build,$(1))/views/$(DESIGN).lef

DROPIN_DIR     := $(call release_dir,$(DROPIN_RELEASE))
DROPIN_LEF     := $(call release_lef,$(DROPIN_RELEASE))
DROPIN_THREADS ?= 4
DROPIN_COMPARE := python3 scripts/views/compare_lef.py

# $(1) mode, $(2) table of pin shifts written in the moved mode
dropin_options = $(if $(filter moved,$(1)),--moved --table $(2))

# ----------------------------------------------------------------------------
# Reference LEF
# ----------------------------------------------------------------------------

# A release is built from its committed files alone, in a clean
# environment. This Makefile exports the core period of the new grade and
# the folders of the current layout, and the release must take neither.
release_make = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
               $(MAKE) --no-print-directory -C $(call release_src,$(1)) BUILD=$(call release_build,$(1)) \
               THREADS=$(DROPIN_THREADS) FLOW_THREADS=$(DROPIN_THREADS)

# The tree is extracted again only when the commit it holds changes
define release_tree
$(call release_dir,$(1))/commit: FORCE
	@mkdir -p $$(dir $$@)
	@git rev-parse --verify $(RELEASE_$(1))^{commit} > $$@.new
	@if cmp -s $$@.new $$@ && test -f $(call release_src,$(1))/Makefile; then rm $$@.new; else mv $$@.new $$@; fi

$(call release_src,$(1))/Makefile: $(call release_dir,$(1))/commit
	rm -rf $(call release_src,$(1)) && mkdir -p $(call release_src,$(1))
	git archive $(RELEASE_$(1)) | tar -x -C $(call release_src,$(1))
	@touch $$@
endef
$(foreach release,$(sort 1_0 $(DROPIN_RELEASE)),$(eval $(call release_tree,$(release))))

# Layout to the final database, then the LEF target of that commit
define release_reference
	@echo "release $(subst _,.,$(1)) ($(RELEASE_$(1))) in $(call release_src,$(1)), built in $(call release_build,$(1))"
	$(call release_make,$(1)) finish
	$(call release_make,$(1)) $(call release_lef,$(1))
	@test -f $(call release_lef,$(1))
endef

.PHONY: dropin-reference release-1-0-reference dropin dropin-current dropin-bad dropin-moved-bad
dropin-reference: $(call release_src,$(DROPIN_RELEASE))/Makefile
	$(call release_reference,$(DROPIN_RELEASE))

# Release 1.0's layout is still read by the pin table
release-1-0-reference: $(call release_src,1_0)/Makefile
	$(call release_reference,1_0)

# ----------------------------------------------------------------------------
# Current LEF against the release
# ----------------------------------------------------------------------------

dropin-current:
	@test -f $(VIEWS_OUT)/$(DESIGN).lef || { echo "no $(VIEWS_OUT)/$(DESIGN).lef: run make views first"; false; }

# The current LEF is checked first, so that a missing view fails before the
# release is built
dropin: dropin-current dropin-reference
	@$(DROPIN_COMPARE) $(call dropin_options,$(DROPIN_MODE),$(DROPIN_DIR)/dropin_shifts.txt) $(DROPIN_LEF) $(VIEWS_OUT)/$(DESIGN).lef > $(DROPIN_DIR)/dropin.txt; status=$$?; \
	cat $(DROPIN_DIR)/dropin.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad copies of the reference
# ----------------------------------------------------------------------------

# Each case edits the reference with sed or awk. Its "# expect:" line must
# appear in the output, and its "# exit:" line, if any, gives the status
# (1 by default). An edit that changes nothing is a miss.
# $(1) cases, $(2) mode, $(3) folder
define dropin_cases
	@test -n "$(1)" || { echo "no cases for $(3)"; false; }
	@rm -rf $(3) && mkdir -p $(3)
	@missed=0; \
	if $(DROPIN_COMPARE) $(call dropin_options,$(2),$(3)/same.shifts.txt) $(DROPIN_LEF) $(DROPIN_LEF) \
	        > $(3)/same.txt; then \
	    echo "match same: $$(tail -n 1 $(3)/same.txt)"; \
	else \
	    echo "MISS same: the reference differs from itself"; missed=$$((missed + 1)); \
	fi; \
	for file in $(1); do \
	    name=$$(basename $${file%.*}); \
	    expect=$$(sed -n 's/^# expect: //p' $$file); \
	    want=$$(sed -n 's/^# exit: //p' $$file); want=$${want:-1}; \
	    case $$file in \
	        *.sed) sed -f $$file $(DROPIN_LEF) > $(3)/$$name.lef;; \
	        *.awk) awk -f $$file $(DROPIN_LEF) > $(3)/$$name.lef;; \
	    esac || { echo "MISS $$name: the edit failed"; missed=$$((missed + 1)); continue; }; \
	    if [ -z "$$expect" ]; then \
	        echo "MISS $$name: no expected line"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if cmp -s $(DROPIN_LEF) $(3)/$$name.lef; then \
	        echo "MISS $$name: the edit changed nothing"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $(DROPIN_COMPARE) $(call dropin_options,$(2),$(3)/$$name.shifts.txt) $(DROPIN_LEF) $(3)/$$name.lef \
	        > $(3)/$$name.txt 2>&1; status=$$?; \
	    if [ $$status -ne $$want ]; then \
	        echo "MISS $$name: exit $$status, expected $$want"; missed=$$((missed + 1)); \
	    elif ! grep -qF -- "$$expect" $(3)/$$name.txt; then \
	        echo "MISS $$name: no line '$$expect'"; missed=$$((missed + 1)); \
	    elif [ $$want -eq 0 ]; then \
	        echo "match $$name: $$expect"; \
	    else \
	        echo "caught $$name: $$expect"; \
	    fi; \
	done; \
	test $$missed -eq 0 && echo "every bad LEF was caught"
endef

DROPIN_CASES       := $(sort $(wildcard tests/cases/dropin_*.sed tests/cases/dropin_*.awk))
DROPIN_MOVED_CASES := $(filter tests/cases/dropin_moved_%,$(DROPIN_CASES))
DROPIN_EXACT_CASES := $(filter-out $(DROPIN_MOVED_CASES),$(DROPIN_CASES))

# The exact cases run against every reference, and the moved ones while
# the reference is compared in that mode
dropin-bad: dropin-reference
	$(call dropin_cases,$(DROPIN_EXACT_CASES),exact,$(DROPIN_DIR)/bad)
	$(if $(filter moved,$(DROPIN_MODE)),$(call dropin_cases,$(DROPIN_MOVED_CASES),moved,$(DROPIN_DIR)/bad_moved))

dropin-moved-bad: dropin-reference
	$(call dropin_cases,$(DROPIN_MOVED_CASES),moved,$(DROPIN_DIR)/bad_moved)

# ----------------------------------------------------------------------------
# Pin table of the flow
# ----------------------------------------------------------------------------

# Release 1.0's pins, written out of its final DEF, are the source of both
# blocks' tables
.PHONY: pin-table
pin-table: release-1-0-reference
	python3 scripts/pin_table.py $(call release_build,1_0)/flow/final.def $(RELEASE_1_0) > flow/pins_release_1_0.txt

# The deep block keeps the base's pins in their order along each edge, on
# its own outline
.PHONY: pin-table-deep
pin-table-deep:
	python3 scripts/pin_table_deep.py flow/pins_release_1_0.txt \
	    flow/wakefield_dq_deep.cfg.tcl > flow/pins_wakefield_dq_deep.txt

# The base block's pins keep release 1.0's order and tracks on the outline
# of release 1.5, moved only as far as that outline needs
.PHONY: pin-table-base
pin-table-base:
	python3 scripts/pin_table_base.py flow/pins_release_1_0.txt \
	    flow/wakefield_dq.cfg.tcl > flow/pins_wakefield_dq.txt
