# ============================================================================
# ci.mk: checks run on every landing
# ============================================================================

CI_OUT := $(BUILD)/ci

# Each step runs even when an earlier one failed, and the last line counts
# them in the form that the landing checks read.
CI_STEPS := function function-deep bench-bad unit gates place equiv early floorplan floorplan-bad pictures-bad metal

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci-$$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); echo "PASS ci-$$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL ci-$$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench, design and lock, with mutants and, from RTL freeze on, coverage
ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

# The deep block's bench, from its own design file, with coverage
ci-function-deep:
	signoff run signoff/wakefield_dq_deep.toml --only design,bench,coverage --out $(CI_OUT)/function_deep

# The LSU cases that break the interface, each of which must fail
ci-bench-bad:
	$(MAKE) --no-print-directory bench-bad

# The counters and CTRL copy at their own ports, and the hand-made mutants
# of the freeze that the top-level bench cannot see, on both blocks
ci-unit:
	$(MAKE) --no-print-directory unit-bench unit-bench-mutants
	$(MAKE) --no-print-directory unit-bench unit-bench-mutants DESIGN=wakefield_dq_deep

# Every clock gate of each block's synthesized netlist closes, and two tied
# open are named
ci-gates:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory clock-gates clock-gates-bad
	$(MAKE) --no-print-directory synth DESIGN=wakefield_dq_deep
	$(MAKE) --no-print-directory clock-gates clock-gates-bad DESIGN=wakefield_dq_deep

# The flow through global and detailed placement, with its own checks. A
# metal-only release rebuilds its base and applies the patch instead.
ci-place:
	$(MAKE) --no-print-directory $(if $(METAL_BASE),metal-base finish) place

# The last netlist of that flow against the RTL, or the patched one, whose
# spare flops take the names of the registers that they hold
ci-equiv:
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_OUT)/$(if $(METAL_BASE),final_named.v,placed.v)

# Constraints and taps of the placed layout, in every mode and corner, at
# each speed grade; and the deep block's constraints on its synthesized
# netlist (which the clock-gate step builds), since CI does not place it
ci-early: DEEP_NETLIST = build/deep/synth/wakefield_dq_deep.v
ci-early:
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml --early $(FLOW_OUT)/placed.def --out $(CI_OUT)/early_$$config \
	        || failed=1; \
	done; \
	$(MAKE) --no-print-directory synth DESIGN=wakefield_dq_deep || failed=1; \
	signoff run signoff/wakefield_dq_deep.toml --early $(DEEP_NETLIST) --out $(CI_OUT)/early_wakefield_dq_deep \
	    || failed=1; \
	test $$failed -eq 0

# The test patch in metal on this layout and its bad case, or a metal-only
# release's own bad case
ci-metal:
	$(MAKE) --no-print-directory $(if $(METAL_BASE),metal-bad,metal-test metal-test-bad)

# Floorplan and scan targets, and the bad case that must fail
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-floorplan-bad:
	$(MAKE) --no-print-directory check-floorplan-bad

# The picture scripts stop on a layout without a clock tree or wires
ci-pictures-bad:
	$(MAKE) --no-print-directory pictures-bad
