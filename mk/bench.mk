# ============================================================================
# bench.mk: testbench runs that break the interface or a figure
# ============================================================================

BENCH_BAD_OUT   ?= $(BUILD)/bench_bad
BENCH_BAD_CASES := orphan_fill old_ids stale_line late_verdict no_dependence

# Plusargs of each case, and the message that its check must give
bench_bad_args_orphan_fill   := +test=replay_miss +lsu_orphan_fill
bench_bad_expect_orphan_fill := fill of thread 3 miss ID 6 has no root
bench_bad_args_old_ids       := +test=replay_miss +lsu_old_ids
bench_bad_expect_old_ids     := has waited 64 cycles for a miss ID
bench_bad_args_stale_line    := +test=stores +lsu_stale_line
bench_bad_expect_stale_line  := the stores completed before it leave
bench_bad_args_late_verdict    := +test=decision +late_verdict
bench_bad_expect_late_verdict  := a decision of 2 cycles
bench_bad_args_no_dependence   := +test=ahb +decision_figure
bench_bad_expect_no_dependence := no drain depended on the decision of the cycle before

# Each case must end the run with a failure, and with its own message. The
# bench's own checks end it with BENCH FAIL, the design's assertions with
# an error exit.
.PHONY: bench-bad
bench-bad:
	@mkdir -p $(BENCH_BAD_OUT)
	@{ $(call design_files,rtl); $(call design_files,bench); printf '%s\n' tb/macros/*.v \
	    $(RTL_CELL_MODELS); } > $(BENCH_BAD_OUT)/files.f
	@passed=0; failed=0; \
	for case in $(BENCH_BAD_CASES); do \
	    log=$(BENCH_BAD_OUT)/$$case.log; \
	    case $$case in \
	        orphan_fill) args="$(bench_bad_args_orphan_fill)"; expect="$(bench_bad_expect_orphan_fill)";; \
	        old_ids)     args="$(bench_bad_args_old_ids)";     expect="$(bench_bad_expect_old_ids)";; \
	        stale_line)  args="$(bench_bad_args_stale_line)";  expect="$(bench_bad_expect_stale_line)";; \
	        late_verdict)  args="$(bench_bad_args_late_verdict)";  expect="$(bench_bad_expect_late_verdict)";; \
	        no_dependence) args="$(bench_bad_args_no_dependence)"; expect="$(bench_bad_expect_no_dependence)";; \
	    esac; \
	    $(call sim_run,$(BENCH_BAD_OUT)/files.f,$(BENCH_TOP),$(call sim_seed,1) $$args,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	        echo "FAIL bench-bad $$case: the run passed"; failed=$$((failed + 1)); \
	    elif grep -q "$$expect" $$log; then \
	        echo "PASS bench-bad $$case: $$(grep -m 1 "$$expect" $$log | sed 's/^.*\(ERROR\|Error\)[: ]*//' | cut -c1-100)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL bench-bad $$case: no '$$expect' in $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
