# ============================================================================
# gates.mk: clock gates that never close on the netlist
# ============================================================================

GATES_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
GATES_OUT     ?= $(BUILD)/gates
GATES_TESTS   := idle workload
GATES_OPTIONS ?= $(call sim_seed,1)

# The kit's cell models, with the LVT and SLVT copies made in this folder
GATES_FLAVORS = $(GATES_OUT)/cells/kit_flavors.v
GATES_MODELS  = $(subst $(SIGNOFF_FLAVORS),$(GATES_FLAVORS),$(SIGNOFF_MODELS))

# Gates held open by the bad case, one from the RTL and one from synthesis.
# In the deep block the RTL's gates are under u_dq.
GATES_BAD_RTL      ?= $(DQ_PATH)u_gate_walk.u_icg
GATES_BAD_INFERRED ?= $(shell awk '$$1 ~ /^ICG[A-Za-z0-9]*_ASAP7_75t_/ && $$2 !~ /u_icg$$/ { print $$2; exit }' \
                               $(GATES_NETLIST) 2>/dev/null)

# On the deep block the first inferred gate clocks the walk's send words,
# which load unknown data when held open, and the bench then stops before
# the gate check can name them. There the gate in front of the store
# check's write-queue data is held open instead.
ifeq ($(DESIGN),wakefield_dq_deep)
GATES_BAD_INFERRED = $(shell awk -v registers=u_store_check.queue_data -f tests/gates/pick_gate.awk \
                               $(GATES_NETLIST) $(GATES_NETLIST) 2>/dev/null)
endif

.PHONY: clock-gates clock-gates-bad

# Each run is judged on its own, and a gate fails when no run closes it.
# The simulator runs in four states, so an unknown enable after reset
# fails the check instead of passing as a random value.
clock-gates:
	@dir=$(GATES_OUT); mkdir -p $$dir/cells; \
	rm -f $$dir/times.txt $$dir/result.txt $$dir/never_closed.txt; \
	if [ ! -f $(GATES_NETLIST) ]; then echo "FAIL clock gates: no $(GATES_NETLIST)"; exit 1; fi; \
	tclsh scripts/signoff/cell_models.tcl $(GATES_FLAVORS) $(SIGNOFF_KIT) > $$dir/cells/cells.log 2>&1 \
	    || { echo "FAIL clock gates: cell models not written, see $$dir/cells/cells.log"; exit 1; }; \
	expected=$$(grep -cE '^\s*ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' $(GATES_NETLIST)); \
	{ $(call design_files,bench); printf '%s\n' $(GATES_MODELS) $(GATES_NETLIST) \
	    tests/gates/clock_gate_monitor.sv; } > $$dir/files.f; \
	for test in $(GATES_TESTS); do \
	    start=$$(date +%s); \
	    $(call sim_run,$$dir/files.f,$(BENCH_TOP) clock_gate_summary,+test=$$test +period_ns=$(GRADE_PERIOD_NS) $(GATES_OPTIONS),$$dir/$$test.log); \
	    echo $$? > $$dir/$$test.status; \
	    echo "$$test: $$(( $$(date +%s) - start )) s" >> $$dir/times.txt; \
	done; \
	tclsh tests/gates/gate_verdict.tcl $$expected $$dir $(GATES_TESTS) > $$dir/result.txt 2>&1; status=$$?; \
	cat $$dir/result.txt; exit $$status

# A copy of the netlist with one gate of each kind held open must fail,
# and must name both gates.
clock-gates-bad:
	@dir=$(GATES_OUT)/bad; mkdir -p $$dir; \
	if [ -z '$(GATES_BAD_INFERRED)' ]; then echo "FAIL clock gates bad: no gate from synthesis in $(GATES_NETLIST)"; exit 1; fi; \
	awk -v gates='$(GATES_BAD_RTL) $(GATES_BAD_INFERRED)' -f tests/gates/tie_enable.awk \
	    $(GATES_NETLIST) > $$dir/netlist.v 2> $$dir/tie.log \
	    || { echo "FAIL clock gates bad: $$(cat $$dir/tie.log)"; exit 1; }; \
	if $(MAKE) --no-print-directory clock-gates GATES_NETLIST=$$dir/netlist.v GATES_OUT=$$dir > $$dir/run.log 2>&1; then \
	    echo 'FAIL clock gates bad: the check passed with $(GATES_BAD_RTL) and $(GATES_BAD_INFERRED) held open'; exit 1; \
	fi; \
	missed=""; \
	for gate in '$(GATES_BAD_RTL)' '$(GATES_BAD_INFERRED)'; do \
	    awk -v gate="$$gate" '$$1 == gate { found = 1 } END { exit !found }' \
	        $$dir/never_closed.txt 2>/dev/null || missed="$$missed $$gate"; \
	done; \
	if [ -n "$$missed" ]; then \
	    echo "FAIL clock gates bad: not named:$$missed, $$(grep -m 1 '^FAIL' $$dir/run.log)"; exit 1; \
	fi; \
	echo "PASS clock gates bad: $$(grep -m 1 '^FAIL' $$dir/run.log | cut -d' ' -f4-)"
