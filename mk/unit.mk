# ============================================================================
# unit.mk: unit testbench of the counters and CTRL copy
# ============================================================================

UNIT_OUT       := $(BUILD)/unit
UNIT_TOP       := dq_regs_unit_tb
UNIT_BENCH     := tests/unit/dq_regs_unit_tb.sv
UNIT_SEEDS     ?= 1 2 3
UNIT_PERIODS   ?= $(sort 1.25 $(GRADE_PERIOD_NS))
UNIT_MUTANTS   := $(sort $(wildcard tests/unit/mutants/*.sed))
UNIT_SURVIVORS := tests/unit/survivors.txt
UNIT_VERILATOR ?= verilator

# $(1) folder that stands for rtl/, $(2) file list to write. The design
# file's defines come first, since they pick the block's ID.
unit_files = { $(design_defines); $(call design_files,rtl) | sed "s|^rtl/|$(1)/|"; \
               printf '%s\n' tb/macros/*.v $(RTL_CELL_MODELS) $(UNIT_BENCH); } > $(2)

.PHONY: unit-bench unit-bench-mutants unit-bench-verilator

# ----------------------------------------------------------------------------
# Bench on the RTL
# ----------------------------------------------------------------------------

# One line a section, seed and core period. A run that ends without its
# verdict, or with an error exit, fails even when every section passed.
unit-bench:
	@mkdir -p $(UNIT_OUT)/rtl
	@$(call unit_files,rtl,$(UNIT_OUT)/rtl/files.f)
	@passed=0; failed=0; \
	for period in $(UNIT_PERIODS); do \
	for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_OUT)/rtl/period_$${period}_seed_$$seed.log; \
	    $(call sim_run,$(UNIT_OUT)/rtl/files.f,$(UNIT_TOP),$(call sim_seed,$$seed) +period_ns=$$period,$$log); status=$$?; \
	    sed -n "s/^\(PASS\|FAIL\) \([a-z_]*\):/\1 \2 seed $$seed at $$period ns:/p" $$log; \
	    passed=$$((passed + $$(grep -c '^PASS ' $$log))); \
	    failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
	    if { [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $$log; } && ! grep -q '^FAIL ' $$log; then \
	        echo "FAIL seed $$seed at $$period ns: no verdict, exit $$status, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	done; \
	[ $$passed -gt 0 ] || { echo "FAIL no run"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# A mutant is MODULE.NAME.sed, applied to a copy of rtl/MODULE.sv. It is
# killed when a seed ends with the bench's own failure; a build error or a
# run without a verdict does not count. A mutant that survives every seed
# fails the target unless the survivors file gives its reason.
unit-bench-mutants:
	@mkdir -p $(UNIT_OUT)/mutants
	@test -n "$(UNIT_MUTANTS)" || { echo "FAIL no mutant in tests/unit/mutants"; echo "0 passed, 1 failed"; exit 1; }
	@killed=0; listed=0; failed=0; \
	for script in $(UNIT_MUTANTS); do \
	    file=$$(basename $$script .sed); module=$${file%%.*}; name=$${file#*.}; \
	    dir=$(UNIT_OUT)/mutants/$$name; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp rtl/*.sv $$dir/rtl/; \
	    sed -f $$script rtl/$$module.sv > $$dir/rtl/$$module.sv; \
	    if cmp -s rtl/$$module.sv $$dir/rtl/$$module.sv; then \
	        echo "FAIL $$name: the script changes nothing in rtl/$$module.sv"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(call unit_files,$$dir/rtl,$$dir/files.f); \
	    verdict=survived; \
	    for run in $(foreach period,$(UNIT_PERIODS),$(addprefix $(period):,$(UNIT_SEEDS))); do \
	        period=$${run%%:*}; seed=$${run#*:}; \
	        log=$$dir/period_$${period}_seed_$$seed.log; \
	        $(call sim_run,$$dir/files.f,$(UNIT_TOP),$(call sim_seed,$$seed) +period_ns=$$period,$$log); \
	        if grep -q '^UNIT FAIL' $$log; then verdict=killed; break; \
	        elif ! grep -q '^UNIT PASS' $$log; then verdict=broken; break; fi; \
	    done; \
	    reason=$$(sed -n "s/^$$name  *//p" $(UNIT_SURVIVORS) 2>/dev/null); \
	    case $$verdict in \
	        killed) \
	            echo "PASS $$name: killed with seed $$seed at $$period ns, $$(grep -m 1 '^FAIL ' $$log | cut -d' ' -f2- | cut -c1-110)"; \
	            [ -z "$$reason" ] || echo "     $$name is killed but still listed in $(UNIT_SURVIVORS)"; \
	            killed=$$((killed + 1));; \
	        broken) \
	            echo "FAIL $$name: no verdict with seed $$seed at $$period ns, see $$log"; failed=$$((failed + 1));; \
	        *) \
	            if [ -n "$$reason" ]; then \
	                echo "SURVIVES $$name: $$reason"; listed=$$((listed + 1)); \
	            else \
	                echo "FAIL $$name: survives seeds $(UNIT_SEEDS) at $(UNIT_PERIODS) ns"; failed=$$((failed + 1)); \
	            fi;; \
	    esac; \
	done; \
	echo "$$killed killed, $$listed surviving as listed"; \
	echo "$$((killed + listed)) passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench in Verilator
# ----------------------------------------------------------------------------

# The same bench built by Verilator, which the sign-off command uses for
# the top-level bench
unit-bench-verilator:
	@mkdir -p $(UNIT_OUT)/verilator
	@$(call unit_files,rtl,$(UNIT_OUT)/verilator/files.f)
	@$(UNIT_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j $(THREADS) --top-module $(UNIT_TOP) --Mdir $(UNIT_OUT)/verilator/obj \
	    -f $(UNIT_OUT)/verilator/files.f > $(UNIT_OUT)/verilator/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(UNIT_OUT)/verilator/build.log; echo "FAIL build, see $(UNIT_OUT)/verilator/build.log"; \
	         echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for period in $(UNIT_PERIODS); do \
	for seed in $(UNIT_SEEDS); do \
	    log=$(UNIT_OUT)/verilator/period_$${period}_seed_$$seed.log; \
	    $(UNIT_OUT)/verilator/obj/V$(UNIT_TOP) +verilator+seed+$$seed +verilator+rand+reset+2 +period_ns=$$period \
	        > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^UNIT PASS' $$log && ! grep -q '^FAIL ' $$log; then \
	        echo "PASS seed $$seed at $$period ns: $$(sed -n 's/^UNIT PASS: //p' $$log)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL seed $$seed at $$period ns: $$(grep -m 1 -E '^(FAIL|UNIT FAIL)' $$log || echo no verdict), see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	done; \
	[ $$passed -gt 0 ] || { echo "FAIL no run"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
