# ============================================================================
# dropin.mk: abstract LEF against that of release 1.0
# ============================================================================

# Release 1.0 is placed in every core, so each later layout must keep its
# outline and pins exactly.
RELEASE_1_0 := 71dfa08

DROPIN_DIR     := $(BUILD)/release_1_0
DROPIN_SRC     := $(DROPIN_DIR)/src
DROPIN_BUILD   := $(abspath $(DROPIN_DIR)/build)
DROPIN_LEF     := $(DROPIN_BUILD)/views/$(DESIGN).lef
DROPIN_THREADS ?= 4
DROPIN_COMPARE := python3 scripts/views/compare_lef.py

# ----------------------------------------------------------------------------
# Reference LEF
# ----------------------------------------------------------------------------

# The release is built from its committed files alone, in a clean
# environment. This Makefile exports the core period of the new grade and
# the folders of the current layout, and the release must take neither.
dropin_make = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME=$(FLOW_HOME) \
              $(MAKE) --no-print-directory -C $(DROPIN_SRC) BUILD=$(DROPIN_BUILD) \
              THREADS=$(DROPIN_THREADS) FLOW_THREADS=$(DROPIN_THREADS)

# The tree is extracted again only when the commit it holds changes
$(DROPIN_DIR)/commit: FORCE
	@mkdir -p $(dir $@)
	@git rev-parse --verify $(RELEASE_1_0)^{commit} > $@.new
	@if cmp -s $@.new $@ && test -f $(DROPIN_SRC)/Makefile; then rm $@.new; else mv $@.new $@; fi

$(DROPIN_SRC)/Makefile: $(DROPIN_DIR)/commit
	rm -rf $(DROPIN_SRC) && mkdir -p $(DROPIN_SRC)
	git archive $(RELEASE_1_0) | tar -x -C $(DROPIN_SRC)
	@touch $@

.PHONY: dropin-reference dropin dropin-current dropin-bad
dropin-reference: $(DROPIN_SRC)/Makefile
	@echo "release 1.0 ($(RELEASE_1_0)) in $(DROPIN_SRC), built in $(DROPIN_BUILD)"
	$(dropin_make) finish
	$(dropin_make) $(DROPIN_LEF)
	@test -f $(DROPIN_LEF)

# ----------------------------------------------------------------------------
# Current LEF against the release
# ----------------------------------------------------------------------------

dropin-current:
	@test -f $(VIEWS_OUT)/$(DESIGN).lef || { echo "no $(VIEWS_OUT)/$(DESIGN).lef: run make views first"; false; }

# The current LEF is checked first, so that a missing view fails before the
# release is built
dropin: dropin-current dropin-reference
	@$(DROPIN_COMPARE) $(DROPIN_LEF) $(VIEWS_OUT)/$(DESIGN).lef > $(DROPIN_DIR)/dropin.txt; status=$$?; \
	cat $(DROPIN_DIR)/dropin.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad copies of the reference
# ----------------------------------------------------------------------------

# Each case edits the reference with sed or awk. Its "# expect:" line must
# appear in the output, and its "# exit:" line, if any, gives the status
# (1 by default). An edit that changes nothing is a miss.
DROPIN_BAD   := $(DROPIN_DIR)/bad
DROPIN_CASES := $(sort $(wildcard tests/cases/dropin_*.sed tests/cases/dropin_*.awk))

dropin-bad: dropin-reference
	@test -n "$(DROPIN_CASES)" || { echo "no tests/cases/dropin_* cases"; false; }
	@rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	@missed=0; \
	if $(DROPIN_COMPARE) $(DROPIN_LEF) $(DROPIN_LEF) > $(DROPIN_BAD)/same.txt; then \
	    echo "match same: $$(tail -n 1 $(DROPIN_BAD)/same.txt)"; \
	else \
	    echo "MISS same: the reference differs from itself"; missed=$$((missed + 1)); \
	fi; \
	for file in $(DROPIN_CASES); do \
	    name=$$(basename $${file%.*}); \
	    expect=$$(sed -n 's/^# expect: //p' $$file); \
	    want=$$(sed -n 's/^# exit: //p' $$file); want=$${want:-1}; \
	    case $$file in \
	        *.sed) sed -f $$file $(DROPIN_LEF) > $(DROPIN_BAD)/$$name.lef;; \
	        *.awk) awk -f $$file $(DROPIN_LEF) > $(DROPIN_BAD)/$$name.lef;; \
	    esac || { echo "MISS $$name: the edit failed"; missed=$$((missed + 1)); continue; }; \
	    if [ -z "$$expect" ]; then \
	        echo "MISS $$name: no expected line"; missed=$$((missed + 1)); continue; \
	    fi; \
	    if cmp -s $(DROPIN_LEF) $(DROPIN_BAD)/$$name.lef; then \
	        echo "MISS $$name: the edit changed nothing"; missed=$$((missed + 1)); continue; \
	    fi; \
	    $(DROPIN_COMPARE) $(DROPIN_LEF) $(DROPIN_BAD)/$$name.lef > $(DROPIN_BAD)/$$name.txt 2>&1; status=$$?; \
	    if [ $$status -ne $$want ]; then \
	        echo "MISS $$name: exit $$status, expected $$want"; missed=$$((missed + 1)); \
	    elif ! grep -qF -- "$$expect" $(DROPIN_BAD)/$$name.txt; then \
	        echo "MISS $$name: no line '$$expect'"; missed=$$((missed + 1)); \
	    elif [ $$want -eq 0 ]; then \
	        echo "match $$name: $$expect"; \
	    else \
	        echo "caught $$name: $$expect"; \
	    fi; \
	done; \
	test $$missed -eq 0 && echo "every bad LEF was caught"

# ----------------------------------------------------------------------------
# Pin table of the flow
# ----------------------------------------------------------------------------

# The flow places every signal pin where release 1.0 has it, from a table
# written out of that release's final DEF
.PHONY: pin-table
pin-table: dropin-reference
	python3 scripts/pin_table.py $(DROPIN_BUILD)/flow/final.def $(RELEASE_1_0) > flow/pins_release_1_0.txt

# The deep block keeps the base's pins in their order along each edge, on
# its own outline
.PHONY: pin-table-deep
pin-table-deep:
	python3 scripts/pin_table_deep.py flow/pins_release_1_0.txt flow/wakefield_dq.cfg.tcl \
	    flow/wakefield_dq_deep.cfg.tcl > flow/pins_wakefield_dq_deep.txt
