# ============================================================================
# signoff.mk: full sign-off run and the project's own checks
# ============================================================================

include tools/sim.mk

SIGNOFF_OUT     ?= $(BUILD)/sigscripts/$(GRADE)
SIGNOFF_ARGS    ?=
BENCH_TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

# The kit's RVT cell models are read in place, storage cells first since
# their file defines the table primitives, then the copies for LVT and SLVT.
SIGNOFF_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIGNOFF_FLAVORS := $(SIGNOFF_OUT)/cells/kit_flavors.v
SIGNOFF_MODELS  := $(SIGNOFF_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(SIGNOFF_KIT)/asap7sc7p5t_*_RVT_*.v)) \
                   $(SIGNOFF_KIT)/empty.v $(SIGNOFF_FLAVORS) \
                   tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v

# Models of the kit cells that the RTL instantiates (clock gates and ties)
RTL_CELL_MODELS := $(SIGNOFF_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(SIGNOFF_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

SIGNOFF_CHECKS    := bench_clock scan reset_x hold_area slvt_share utilization power clock_gates clock_slew clock_tree
SIGNOFF_BAD_CASES := bench_clock scan_swapped scan_cut reset_skipped hold_area slvt_share utilization \
                     power power_gates_open clock_gates clock_slew clock_tree
# The deep block allows one clock gate above a sink, and a report of its
# first layout had two above 1,148 of them
SIGNOFF_BAD_CASES += $(if $(filter wakefield_dq_deep,$(DESIGN)),clock_tree_nested)

# Folder of one check, moved by the bad cases
check_dir = $(or $(CHECK_DIR),$(SIGNOFF_OUT)/$(1))

# $(1) file that must exist, $(2) folder of the check
need_file = test -f $(1) || { echo "FAIL no $(1)" >> $(2)/result.txt; exit 1; }

# $(1) key of the design file's lists, RTL or bench. The bench's defines
# come first in its list, since they pick the block and its sizes.
design_files = python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
               bench = design["bench"]; \
               defines = ["+define+%s=%s" % item for item in bench.get("defines", {}).items()]; \
               print("\n".join(design["files"] if "$(1)" == "rtl" else defines + bench["files"]))'

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------

# Every step runs even when one before it failed, and the run ends non-zero
# if any did. Without a DESIGN on the command line, every block is signed
# off. Their layouts are built side by side. Two sign-off runs together
# took more than the machine's 47 GB, so every run and every set of
# project checks goes alone.
.PHONY: signoff signoff-design signoff-all signoff-runs signoff-checks signoff-scripts signoff-scripts-bad
ifeq ($(origin DESIGN),command line)
signoff: signoff-design
else
signoff: signoff-all
endif

signoff-all:
	@mkdir -p build
	@failed=0; \
	echo "== layouts of $(DESIGNS)"; \
	for design in $(DESIGNS); do \
	    { $(MAKE) --no-print-directory DESIGN=$$design synth $(LAYOUT_STAGES) > build/layout_$$design.log 2>&1; \
	      echo $$? > build/layout_$$design.status; } & \
	done; \
	wait; \
	for design in $(DESIGNS); do \
	    if [ "$$(cat build/layout_$$design.status)" = 0 ]; then \
	        echo "PASS layout $$design: synthesis to GDS"; \
	    else \
	        echo "FAIL layout $$design: synthesis to GDS, see build/layout_$$design.log"; \
	        tail -n 20 build/layout_$$design.log; failed=1; \
	    fi; \
	done; \
	for design in $(DESIGNS); do \
	    $(MAKE) --no-print-directory DESIGN=$$design signoff-runs || failed=1; \
	done; \
	for design in $(DESIGNS); do \
	    $(MAKE) --no-print-directory DESIGN=$$design signoff-checks || failed=1; \
	done; \
	test $$failed -eq 0

signoff-design:
	@failed=0; \
	echo "== layout of $(DESIGN)"; \
	if $(MAKE) --no-print-directory synth $(LAYOUT_STAGES); then \
	    echo "PASS layout: synthesis to GDS"; \
	else \
	    echo "FAIL layout: synthesis to GDS"; failed=1; \
	fi; \
	$(MAKE) --no-print-directory signoff-runs || failed=1; \
	$(MAKE) --no-print-directory signoff-checks || failed=1; \
	test $$failed -eq 0

# The configurations of one block run one after another, each into its
# own folder under the block's build folder.
signoff-runs:
	@mkdir -p $(BUILD)
	@for config in $(SIGNOFF_CONFIGS); do \
	    echo "== signoff run signoff/$$config.toml"; \
	    signoff run signoff/$$config.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$config \
	        > $(BUILD)/signoff_$$config.log 2>&1; \
	done; \
	failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(BUILD)/signoff_$$config.log | tail -n 1); \
	    if [ "$$(echo "$$verdict" | cut -d' ' -f1-2)" = "SIGNOFF PASS" ]; then \
	        echo "PASS signoff $$config: $$verdict"; \
	    else \
	        echo "FAIL signoff $$config: $${verdict:-no verdict}, see $(BUILD)/signoff_$$config.log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

signoff-checks:
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "== project checks at the grade of $$config"; \
	    $(MAKE) --no-print-directory signoff-scripts GRADE=$$config || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Project checks on the existing layout
# ----------------------------------------------------------------------------

# The deep block wraps wakefield_dq as u_dq, so the RTL's instance paths
# take that prefix in its netlists. Each SRAM macro has two clock pins, on
# 18 macros in the base block and 34 in the deep one.
DQ_PATH := $(if $(filter wakefield_dq,$(DESIGN)),,u_dq.)
SRAM_CLOCK_PINS_wakefield_dq      := 36
SRAM_CLOCK_PINS_wakefield_dq_deep := 68

# The design file's defines, which pick the block in the testbenches
design_defines = $(call design_files,bench) | sed -n '/^+define+/p'

# One line a check. A check that fails gives its figure, and one that stops
# without a verdict fails.
signoff-scripts:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; skipped=0; listed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    dir=$(SIGNOFF_OUT)/$$check; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    $(MAKE) --no-print-directory signoff-check-$$check > $$dir/run.log 2>&1; status=$$?; \
	    verdicts=$$(cut -d' ' -f1 $$dir/result.txt 2>/dev/null | sort -u | paste -sd' ' -); \
	    text=$$(cut -d' ' -f2- $$dir/result.txt 2>/dev/null | paste -sd';' - | sed 's/;/; /g'); \
	    if [ $$status -ne 0 ] || [ -z "$$verdicts" ] || echo "$$verdicts" | grep -q FAIL; then \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    elif [ "$$verdicts" = "N/A" ]; then \
	        verdict=N/A; skipped=$$((skipped + 1)); \
	    elif echo "$$verdicts" | grep -q MISS; then \
	        verdict=MISS; listed=$$((listed + 1)); \
	    else \
	        verdict=PASS; passed=$$((passed + 1)); \
	    fi; \
	    [ -n "$$text" ] || text="no verdict, $$(grep -i -m 1 error $$dir/run.log), see $$dir/run.log"; \
	    echo "$$verdict $$check: $$text"; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped, $$listed listed misses (signoff/misses.txt)"; \
	test $$failed -eq 0

# Each bad input must make its check fail with the fault that it holds. A
# row of the expect file under the block's name and the case replaces the
# row of the case alone.
signoff-scripts-bad:
	@mkdir -p $(SIGNOFF_OUT)/bad
	@passed=0; failed=0; \
	for case in $(SIGNOFF_BAD_CASES); do \
	    dir=$(SIGNOFF_OUT)/bad/$$case; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    expected=$$(sed -n "s/^$(DESIGN):$$case  *//p" tests/cases/signoff_scripts_bad.expect); \
	    [ -n "$$expected" ] || expected=$$(sed -n "s/^$$case  *//p" tests/cases/signoff_scripts_bad.expect); \
	    if $(MAKE) --no-print-directory signoff-bad-$$case CHECK_DIR=$$dir > $$dir/run.log 2>&1; then \
	        echo "FAIL bad $$case: the check passed"; failed=$$((failed + 1)); \
	    elif [ -n "$$expected" ] && grep '^FAIL' $$dir/result.txt 2>/dev/null | grep -Eq "$$expected"; then \
	        echo "PASS bad $$case: $$(grep -m 1 '^FAIL' $$dir/result.txt | cut -d' ' -f2-)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL bad $$case: no failure matching '$$expected', see $$dir"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(SIGNOFF_FLAVORS): scripts/signoff/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/signoff/cell_models.tcl $@ $(SIGNOFF_KIT)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_OUT)/final.v

# The chains are traced in the netlist, and each is then shifted with a
# pattern of its own that must arrive after its length, inverted as traced.
.PHONY: signoff-check-scan
signoff-check-scan: $(SIGNOFF_FLAVORS)
	@dir=$(call check_dir,scan); mkdir -p $$dir; \
	$(call need_file,$(SCAN_NETLIST),$$dir); \
	if SCAN_NETLIST=$(SCAN_NETLIST) SCAN_PLUSARGS=$$dir/chains.f \
	    $(call pnr_run,scripts/signoff/scan_chains.tcl,$$dir/trace.log); then trace=0; else trace=1; fi; \
	{ $(design_defines); printf '%s\n' $(SIGNOFF_MODELS) $(SCAN_NETLIST) scripts/signoff/scan_shift_tb.sv; } > $$dir/files.f; \
	if $(call sim_run,$$dir/files.f,scan_shift_tb,-f $$dir/chains.f,$$dir/sim.log); then sim=0; else sim=1; fi; \
	cat $$dir/trace.log $$dir/sim.log | grep -E '^(chain|scan flops|PASS|FAIL|SCAN)'; \
	if [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -q '^SCAN PASS' $$dir/sim.log; then \
	    echo "PASS $$(sed -n 's/^SCAN PASS: //p' $$dir/sim.log)" >> $$dir/result.txt; \
	else \
	    echo "FAIL $$(grep -h '^FAIL' $$dir/trace.log $$dir/sim.log | head -n 3 | cut -d' ' -f2- | paste -sd';' - | sed 's/;/; /g')" >> $$dir/result.txt; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Testbench at the grade's clock
# ----------------------------------------------------------------------------

# The sign-off command runs the bench at the period of the design file,
# 1.25 ns.
# Every run of it is repeated on the RTL with the core clock of the grade,
# which also changes its ratio to the fabric clock.
BENCH_CLOCK_EXTRA ?=

.PHONY: signoff-check-bench_clock
signoff-check-bench_clock:
	@dir=$(call check_dir,bench_clock); mkdir -p $$dir; \
	{ $(call design_files,rtl); $(call design_files,bench); printf '%s\n' tb/macros/*.v \
	    $(RTL_CELL_MODELS); } > $$dir/files.f; \
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $$dir/runs.txt; \
	passed=0; failed=""; run=0; \
	while read -r args; do \
	    run=$$((run + 1)); log=$$dir/run_$$run.log; \
	    if $(call sim_run,$$dir/files.f,$(BENCH_TOP),$(call sim_seed,1) $$args $(BENCH_CLOCK_EXTRA) +period_ns=$(GRADE_PERIOD_NS),$$log) \
	        && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	        && grep -q "core period $(GRADE_PERIOD_NS)" $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed="$$failed $$(echo $$args | cut -d' ' -f1)"; \
	    fi; \
	done < $$dir/runs.txt; \
	if [ $$run -eq 0 ]; then \
	    echo "FAIL no bench run in $(DESIGN_JSON)" >> $$dir/result.txt; exit 1; \
	elif [ -z "$$failed" ]; then \
	    echo "PASS $$passed of $$run bench runs pass on the RTL with the core clock at $(GRADE_PERIOD_NS) ns" >> $$dir/result.txt; \
	else \
	    echo "FAIL $$passed of $$run bench runs pass at $(GRADE_PERIOD_NS) ns, failing:$$failed" >> $$dir/result.txt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset from X
# ----------------------------------------------------------------------------

RESET_X_OPTIONS ?=

.PHONY: signoff-check-reset_x
signoff-check-reset_x:
	@dir=$(call check_dir,reset_x); mkdir -p $$dir; \
	{ $(design_defines); $(call design_files,rtl); printf '%s\n' tb/macros/*.v \
	    $(RTL_CELL_MODELS) scripts/signoff/reset_x_tb.sv; } > $$dir/files.f; \
	if $(call sim_run,$$dir/files.f,reset_x_tb,$(call sim_seed,1) $(RESET_X_OPTIONS),$$dir/sim.log); then sim=0; else sim=1; fi; \
	grep -E '^(X at|traffic|RESET X|ERROR)' $$dir/sim.log; \
	traffic=$$(sed -n 's/^traffic: //p' $$dir/sim.log); \
	if [ $$sim -eq 0 ] && grep -q '^RESET X PASS' $$dir/sim.log; then \
	    echo "PASS $$(sed -n 's/^RESET X PASS: //p' $$dir/sim.log), with $$traffic" >> $$dir/result.txt; \
	else \
	    echo "FAIL $$(sed -n 's/^.*RESET X FAIL: //p' $$dir/sim.log)$$(grep -m 1 '^X at' $$dir/sim.log | sed 's/^/, first /')" >> $$dir/result.txt; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Final database: hold buffers, SLVT and utilization
# ----------------------------------------------------------------------------

HOLD_EDITS        ?=
SLVT_EDITS        ?=
UTILIZATION_EDITS ?=

.PHONY: signoff-check-hold_area signoff-check-slvt_share signoff-check-utilization
signoff-check-hold_area:
	@dir=$(call check_dir,hold_area); mkdir -p $$dir; \
	$(call need_file,$(FLOW_OUT)/final.odb,$$dir); \
	SIGNOFF_DB=$(FLOW_OUT)/final.odb SIGNOFF_EDITS=$(HOLD_EDITS) SIGNOFF_RESULT=$$dir/result.txt \
	    $(call pnr_run,scripts/signoff/hold_area.tcl,$$dir/check.log)

signoff-check-slvt_share:
	@dir=$(call check_dir,slvt_share); mkdir -p $$dir; \
	$(call need_file,$(FLOW_OUT)/final.odb,$$dir); \
	SIGNOFF_DB=$(FLOW_OUT)/final.odb SIGNOFF_EDITS=$(SLVT_EDITS) SIGNOFF_RESULT=$$dir/result.txt \
	    $(call pnr_run,scripts/signoff/slvt_share.tcl,$$dir/check.log)

# The base block's outline was fixed again at release 1.5 to start within
# 0.2 points of the target, so that a rebuild stays inside the
# specification's half point. The deep block's, fixed at its freeze, keeps
# the half point.
UTILIZATION_MARGIN_wakefield_dq      := 0.2
UTILIZATION_MARGIN_wakefield_dq_deep := 0.5

signoff-check-utilization:
	@dir=$(call check_dir,utilization); mkdir -p $$dir; \
	$(call need_file,$(FLOW_OUT)/floorplan.odb,$$dir); \
	$(call need_file,$(FLOW_OUT)/final.odb,$$dir); \
	failed=0; \
	for stage in floorplan final; do \
	    SIGNOFF_DB=$(FLOW_OUT)/$$stage.odb SIGNOFF_STAGE=$$stage SIGNOFF_EDITS=$(UTILIZATION_EDITS) \
	    SIGNOFF_MARGIN=$(UTILIZATION_MARGIN_$(DESIGN)) SIGNOFF_RESULT=$$dir/result.txt \
	        $(call pnr_run,scripts/signoff/utilization.tcl,$$dir/$$stage.log) || failed=1; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Idle and full-load power
# ----------------------------------------------------------------------------

# Each bench run is first simulated on the RTL for its window, then on the
# final netlist, in two states from a random start, with its activity
# recorded from the window's start and the run ended at its end. The
# parasitics of a finished sign-off run are taken when they were extracted
# after the layout was written, and the flow's own extraction otherwise.
POWER_IDLE_TEST ?= idle
POWER_LOAD_TEST ?= workload
POWER_SCOPE     := $(BENCH_TOP).dut
POWER_NETLIST   ?= $(FLOW_OUT)/final.v

# Full-load bound of each grade, 80% of release 1.2's standard cells. The
# deep block has none, so its check reports full load and judges idle alone.
POWER_LOAD_LIMIT_MW_wakefield_dq      := 12.44
POWER_LOAD_LIMIT_MW_wakefield_dq_1g   := 15.95
POWER_LOAD_LIMIT_MW_wakefield_dq_deep := none
POWER_LOAD_LIMIT_MW ?= $(POWER_LOAD_LIMIT_MW_$(GRADE))

.PHONY: signoff-check-power
signoff-check-power: $(SIGNOFF_FLAVORS)
	@dir=$(call check_dir,power); mkdir -p $$dir; \
	$(call need_file,$(POWER_NETLIST),$$dir); \
	$(call need_file,$(FLOW_OUT)/final.odb,$$dir); \
	{ $(call design_files,rtl); $(call design_files,bench); printf '%s\n' tb/macros/*.v \
	    $(RTL_CELL_MODELS); } > $$dir/rtl.f; \
	{ $(call design_files,bench); printf '%s\n' $(SIGNOFF_MODELS) $(POWER_NETLIST) \
	    scripts/signoff/power_window.sv; } > $$dir/gate.f; \
	for window in idle:$(POWER_IDLE_TEST) workload:$(POWER_LOAD_TEST); do \
	    name=$${window%%:*}; test=$${window#*:}; \
	    $(call sim_run,$$dir/rtl.f,$(BENCH_TOP),+test=$$test +period_ns=$(GRADE_PERIOD_NS),$$dir/rtl_$$name.log); \
	    start=$$(sed -n 's/^FIGURE window_start_ns //p' $$dir/rtl_$$name.log); \
	    end=$$(sed -n 's/^FIGURE window_end_ns //p' $$dir/rtl_$$name.log); \
	    if [ -z "$$start" ] || [ -z "$$end" ] || ! grep -q '^BENCH PASS' $$dir/rtl_$$name.log; then \
	        echo "FAIL +test=$$test on the RTL gave no passing run with a window" >> $$dir/result.txt; exit 1; \
	    fi; \
	    $(call sim_run,$$dir/gate.f,$(BENCH_TOP) power_window,+test=$$test +period_ns=$(GRADE_PERIOD_NS) +window_end_ns=$$end \
	        $(call sim_two_state,1) $(call sim_activity,$$dir/$$name.saif,$(POWER_SCOPE),$$((start * 1000))),$$dir/gate_$$name.log); \
	    if ! grep -q "^FIGURE window_start_ns $$start\$$" $$dir/gate_$$name.log || \
	       ! grep -q '^POWER WINDOW END' $$dir/gate_$$name.log || \
	       grep -Eq '^(ERROR|BENCH FAIL)' $$dir/gate_$$name.log; then \
	        echo "FAIL +test=$$test on the final netlist did not run cleanly to the window's end at $$end ns" >> $$dir/result.txt; exit 1; \
	    fi; \
	    echo "$$name: +test=$$test, window $$start to $$end ns"; \
	done; \
	spef=; \
	if [ $(BUILD)/signoff/$(GRADE)/report.json -nt $(FLOW_OUT)/final.odb ]; then \
	    spef=$$(find $(BUILD)/signoff/$(GRADE) -name '*SS*.spef' -newer $(FLOW_OUT)/final.odb | head -n 1); \
	fi; \
	CORE_PERIOD_PS=$(GRADE_PERIOD_PS) POWER_SDC=$(FUNC_SDC) POWER_SPEF=$${spef:-$(FLOW_OUT)/final.spef} POWER_DIR=$$dir \
	POWER_LOAD_LIMIT_MW=$(POWER_LOAD_LIMIT_MW) POWER_BENCH=$(BENCH_TOP) \
	POWER_IDLE_SAIF=$$dir/idle.saif POWER_LOAD_SAIF=$$dir/workload.saif SIGNOFF_RESULT=$$dir/result.txt \
	    $(call pnr_run,scripts/signoff/power.tcl,$$dir/power.log); \
	status=$$?; grep -E '^(window|idle|workload|activity|PASS|FAIL|N/A)' $$dir/power.log; exit $$status

# ----------------------------------------------------------------------------
# Clock gates that close
# ----------------------------------------------------------------------------

# Every clock gate of the final netlist must close in the idle or the
# workload run (gates.mk). Only the verdict line goes to the result.
CLOCK_GATES_NETLIST ?= $(FLOW_OUT)/final.v

.PHONY: signoff-check-clock_gates
signoff-check-clock_gates:
	@dir=$(call check_dir,clock_gates); mkdir -p $$dir/run; \
	$(MAKE) --no-print-directory clock-gates GATES_NETLIST=$(CLOCK_GATES_NETLIST) GATES_OUT=$$dir/run; status=$$?; \
	grep -E '^(PASS|FAIL) clock gates' $$dir/run/result.txt | sed 's/^\(PASS\|FAIL\) clock gates: /\1 /' > $$dir/result.txt; \
	test -s $$dir/result.txt || echo "FAIL the gate check wrote no verdict" > $$dir/result.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock-tree slew and arrivals
# ----------------------------------------------------------------------------

CLOCK_SLEW_EXTRA_SDC ?=
CLOCK_REPORTS        ?=

.PHONY: signoff-check-clock_slew signoff-check-clock_tree
signoff-check-clock_slew:
	@dir=$(call check_dir,clock_slew); mkdir -p $$dir; \
	$(call need_file,$(FLOW_OUT)/final.odb,$$dir); \
	failed=0; \
	for mode in func shift; do \
	    CORE_PERIOD_PS=$(GRADE_PERIOD_PS) SLEW_MODE=$$mode SLEW_SDC="constraints/$$mode.sdc $(CLOCK_SLEW_EXTRA_SDC)" SIGNOFF_RESULT=$$dir/result.txt \
	        $(call pnr_run,scripts/signoff/clock_slew.tcl,$$dir/$$mode.log) || failed=1; \
	    grep -E '^(core_clk|fab_clk|PASS|FAIL|N/A)' $$dir/$$mode.log; \
	done; \
	test $$failed -eq 0

# The clock report of the flow is made afresh from the final database
# alone, and its old files are removed first, so that a report that was
# not written cannot pass.
signoff-check-clock_tree:
	@dir=$(call check_dir,clock_tree); mkdir -p $$dir; \
	if [ -z "$(CLOCK_REPORTS)" ]; then \
	    rm -f $(FLOW_OUT)/reports/clock_func.rpt $(FLOW_OUT)/reports/clock_shift.rpt; \
	    $(MAKE) --no-print-directory clock-report -o $(FLOW_OUT)/final.odb > $$dir/clock_report.log 2>&1; \
	fi; \
	tclsh scripts/signoff/clock_tree.tcl $$dir/result.txt $(SRAM_CLOCK_PINS_$(DESIGN)) \
	    $(or $(CLOCK_REPORTS),$(FLOW_OUT)/reports/clock_func.rpt $(FLOW_OUT)/reports/clock_shift.rpt)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

.PHONY: $(addprefix signoff-bad-,$(SIGNOFF_BAD_CASES))
signoff-bad-bench_clock:
	$(MAKE) --no-print-directory signoff-check-bench_clock BENCH_CLOCK_EXTRA=+late_verdict

signoff-bad-scan_swapped:
	sed -f tests/cases/scan_swapped_inputs.sed $(FLOW_OUT)/final.v > $(CHECK_DIR)/netlist.v
	$(MAKE) --no-print-directory signoff-check-scan SCAN_NETLIST=$(CHECK_DIR)/netlist.v

signoff-bad-scan_cut:
	awk -f tests/cases/scan_cut_link.awk $(FLOW_OUT)/final.v > $(CHECK_DIR)/netlist.v
	$(MAKE) --no-print-directory signoff-check-scan SCAN_NETLIST=$(CHECK_DIR)/netlist.v

signoff-bad-reset_skipped:
	$(MAKE) --no-print-directory signoff-check-reset_x RESET_X_OPTIONS=+skip_reset=fabric

signoff-bad-hold_area:
	$(MAKE) --no-print-directory signoff-check-hold_area HOLD_EDITS=tests/cases/hold_area_bad.tcl

signoff-bad-slvt_share:
	$(MAKE) --no-print-directory signoff-check-slvt_share SLVT_EDITS=tests/cases/slvt_share_bad.tcl

signoff-bad-utilization:
	$(MAKE) --no-print-directory signoff-check-utilization UTILIZATION_EDITS=tests/cases/utilization_bad.tcl

signoff-bad-power:
	$(MAKE) --no-print-directory signoff-check-power POWER_IDLE_TEST=workload

# The RTL's gates in front of registers that keep their own enables, held
# open in a copy of the final netlist: the function stays and the power
# under load must break its bound. The deep block has no such bound, and
# its idle share must fail instead.
signoff-bad-power_gates_open:
	awk -v gates="$$(awk -v path='$(DQ_PATH)' -f tests/cases/power_gates_open.awk $(POWER_NETLIST) | paste -sd' ' -)" \
	    -f tests/gates/tie_enable.awk $(POWER_NETLIST) > $(CHECK_DIR)/netlist.v
	$(MAKE) --no-print-directory signoff-check-power POWER_NETLIST=$(CHECK_DIR)/netlist.v

signoff-bad-clock_gates:
	awk -v gates='$(GATES_BAD_RTL)' -f tests/gates/tie_enable.awk $(CLOCK_GATES_NETLIST) > $(CHECK_DIR)/netlist.v
	$(MAKE) --no-print-directory signoff-check-clock_gates CLOCK_GATES_NETLIST=$(CHECK_DIR)/netlist.v

signoff-bad-clock_tree_nested:
	$(MAKE) --no-print-directory signoff-check-clock_tree CLOCK_REPORTS=tests/cases/clock_report_nested.rpt

signoff-bad-clock_slew:
	$(MAKE) --no-print-directory signoff-check-clock_slew CLOCK_SLEW_EXTRA_SDC=tests/cases/clock_slew_bad.sdc

signoff-bad-clock_tree:
	$(MAKE) --no-print-directory signoff-check-clock_tree CLOCK_REPORTS="tests/cases/clock_report_late.rpt tests/cases/clock_report_cut.rpt"
