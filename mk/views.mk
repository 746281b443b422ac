# ============================================================================
# views.mk: hand-off views and reports of the final layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrivals over the flops, SRAM clock pins and gates, and hold around the
# SRAMs. Each mode and corner is timed in a session of its own, and the
# two corners of a mode make one report.
CLOCK_REPORTS_DIR = $(FLOW_OUT)/reports

# $(1) mode, $(2) its constraints, $(3) corner
clock_session = CLOCK_MODE=$(1) CLOCK_SDC=$(2) CLOCK_CORNER=$(3) \
                $(call pnr_run,flow/clock_report.tcl,$(FLOW_OUT)/clock_$(1)_$(3).log)

.PHONY: clock-report
clock-report: $(FLOW_OUT)/final.odb
	@mkdir -p $(CLOCK_REPORTS_DIR)
	rm -f $(CLOCK_REPORTS_DIR)/clock_func*.rpt $(CLOCK_REPORTS_DIR)/clock_shift*.rpt
	$(call clock_session,func,$(FUNC_SDC),slow)
	$(call clock_session,func,$(FUNC_SDC),fast)
	$(call clock_session,shift,$(SHIFT_SDC),slow)
	$(call clock_session,shift,$(SHIFT_SDC),fast)
	cat $(CLOCK_REPORTS_DIR)/clock_func_slow.rpt $(CLOCK_REPORTS_DIR)/clock_func_fast.rpt > $(CLOCK_REPORTS_DIR)/clock_func.rpt
	cat $(CLOCK_REPORTS_DIR)/clock_shift_slow.rpt $(CLOCK_REPORTS_DIR)/clock_shift_fast.rpt > $(CLOCK_REPORTS_DIR)/clock_shift.rpt
	@cat $(CLOCK_REPORTS_DIR)/clock_func.rpt $(CLOCK_REPORTS_DIR)/clock_shift.rpt

# ----------------------------------------------------------------------------
# Clock stages
# ----------------------------------------------------------------------------

# The core clock paths to the latest and earliest sinks and to the latest
# SRAM clock pin, stage by stage, in func mode at the slow corner. Another
# release's layout is read with STAGES_DB, STAGES_SPEF and STAGES_OUT, and
# STAGES_SINKS adds clock pins by name. Pass STAGES_SINKS in the
# environment, because make expands the $ of a flop name such as
# entry_q[10]$_DFFE_PP_ when it is given on the command line. The database
# is no prerequisite, so that this report never rebuilds a layout.
STAGES_DB   ?= $(FLOW_OUT)/final.odb
STAGES_SPEF ?= $(FLOW_OUT)/final.spef
STAGES_OUT  ?= $(CLOCK_REPORTS_DIR)/clock_stages.txt

.PHONY: clock-stages
clock-stages:
	@for file in $(STAGES_DB) $(STAGES_SPEF); do \
	    test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(STAGES_OUT))
	rm -f $(STAGES_OUT)
	CLOCK_DB=$(STAGES_DB) CLOCK_SPEF=$(STAGES_SPEF) STAGES_OUT=$(STAGES_OUT) \
	    $(call pnr_run,scripts/clock_stages.tcl,$(basename $(STAGES_OUT)).log) \
	    || { test -f $(STAGES_OUT) && cat $(STAGES_OUT); false; }
	@cat $(STAGES_OUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_OUT      := $(BUILD)/views
VIEW_CORNERS   := slow fast
VIEW_MODES     := func shift
VIEW_FINAL     := $(addprefix $(FLOW_OUT)/final.,odb def v)
VIEW_MODEL_SDC := $(VIEWS_OUT)/model_sdc/func.sdc

export VIEWS_OUT

VIEW_FILES := $(VIEWS_OUT)/$(DESIGN).gds $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN).lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(corner).lib $(VIEWS_OUT)/$(DESIGN)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(mode)_$(corner).sdc))

# The views follow the content of the final files and never name them as
# prerequisites, so that no stage of the layout is redone under them. A
# stage added before finish leaves them untouched.
$(VIEWS_OUT)/final.stamp: FORCE
	@mkdir -p $(dir $@)
	@for file in $(VIEW_FINAL); do \
	    test -f $$file || { echo "no $$file: run make finish first"; exit 1; }; \
	done
	@sha256sum $(VIEW_FINAL) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS, merged again from the final DEF so that it always matches the other views
$(VIEWS_OUT)/asap7.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEF_FILES),<lef-files>$(lef)</lef-files>)|' $< > $@

$(VIEWS_OUT)/$(DESIGN).gds: $(VIEWS_OUT)/final.stamp $(VIEWS_OUT)/asap7.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	    -rd design_name=$(DESIGN) -rd in_def=$(FLOW_OUT)/final.def \
	    -rd in_files="$(KIT_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(VIEWS_OUT)/asap7.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_OUT)/gds.log 2>&1 \
	    || (tail -n 20 $(VIEWS_OUT)/gds.log; rm -f $@; false)

# Netlist with the scan chains, as the flow wrote it
$(VIEWS_OUT)/$(DESIGN).v: $(VIEWS_OUT)/final.stamp
	cp $(FLOW_OUT)/final.v $@

$(VIEWS_OUT)/$(DESIGN).lef: $(VIEWS_OUT)/final.stamp flow/views_lef.tcl
	$(call pnr_run,flow/views_lef.tcl,$(VIEWS_OUT)/lef.log) || { rm -f $@; false; }

$(VIEWS_OUT)/$(DESIGN)_slow.spef $(VIEWS_OUT)/$(DESIGN)_fast.spef &: $(VIEWS_OUT)/final.stamp flow/views_spef.tcl
	$(call pnr_run,flow/views_spef.tcl,$(VIEWS_OUT)/spef.log) \
	    || { rm -f $(VIEWS_OUT)/$(DESIGN)_slow.spef $(VIEWS_OUT)/$(DESIGN)_fast.spef; false; }

# Functional constraints for the models, without the port drivers
$(VIEW_MODEL_SDC): $(wildcard constraints/*.sdc)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp constraints/*.sdc $(dir $@)
	sed -i -e '/^[[:space:]]*set_driving_cell/d' $(dir $@)*.sdc
	@if grep -v '^[[:space:]]*#' $(dir $@)*.sdc | grep -q set_driving_cell; then \
	    echo "set_driving_cell left in $(dir $@)"; false; fi

$(VIEWS_OUT)/$(DESIGN)_%.lib: $(VIEWS_OUT)/final.stamp $(VIEWS_OUT)/$(DESIGN)_%.spef $(VIEW_MODEL_SDC) \
                              flow/views_model.tcl flow/views_setup.tcl flow/libraries.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEW_MODEL_SDC) \
	    $(call pnr_run,flow/views_model.tcl,$(VIEWS_OUT)/lib_$*.log) || { rm -f $@; false; }

$(VIEWS_OUT)/$(DESIGN)_func_%.sdc: $(VIEWS_OUT)/final.stamp $(VIEWS_OUT)/$(DESIGN)_%.spef $(wildcard constraints/*.sdc) \
                                   flow/views_sdc.tcl flow/views_setup.tcl flow/libraries.tcl
	VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) \
	    $(call pnr_run,flow/views_sdc.tcl,$(VIEWS_OUT)/sdc_func_$*.log) || { rm -f $@; false; }

$(VIEWS_OUT)/$(DESIGN)_shift_%.sdc: $(VIEWS_OUT)/final.stamp $(VIEWS_OUT)/$(DESIGN)_%.spef $(wildcard constraints/*.sdc) \
                                    flow/views_sdc.tcl flow/views_setup.tcl flow/libraries.tcl
	VIEWS_CORNER=$* VIEWS_MODE=shift VIEWS_SDC=$(SHIFT_SDC) \
	    $(call pnr_run,flow/views_sdc.tcl,$(VIEWS_OUT)/sdc_shift_$*.log) || { rm -f $@; false; }

.PHONY: views views-build
views-build: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# Each view is read once by the tool that takes it, and a view that is
# missing or unreadable fails. VIEW_INPUT replaces the view of one check.
VIEW_CHECK_OUT ?= $(VIEWS_OUT)/checks
VIEW_PORTS     := $(VIEWS_OUT)/checks/ports.txt
VIEW_NETLIST   := $(VIEWS_OUT)/$(DESIGN).v
VIEW_CHECKS    := gds netlist lef lef_pins \
                  $(foreach corner,$(VIEW_CORNERS),liberty_$(corner)) \
                  $(foreach corner,$(VIEW_CORNERS),spef_$(corner)) \
                  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),sdc_$(mode)_$(corner)))

view_input = $(or $(VIEW_INPUT),$(1))
view_words = $(subst _, ,$(1))

.PHONY: views-check views-check-gds views-check-netlist views-check-lef views-check-lef_pins
views-check-gds:
	@mkdir -p $(VIEW_CHECK_OUT)
	klayout -zz -rd gds=$(call view_input,$(VIEWS_OUT)/$(DESIGN).gds) -rd def_file=$(FLOW_OUT)/final.def \
	    -rd top=$(DESIGN) -r scripts/views/check_gds.py > $(VIEW_CHECK_OUT)/gds.log 2>&1

views-check-netlist:
	@mkdir -p $(VIEW_CHECK_OUT)
	CHECK_NETLIST=$(call view_input,$(VIEW_NETLIST)) CHECK_PORTS=$(VIEW_CHECK_OUT)/ports.txt VIEWS_CORNER=slow \
	    $(call pnr_run,scripts/views/check_netlist.tcl,$(VIEW_CHECK_OUT)/netlist.log)

views-check-lef:
	@mkdir -p $(VIEW_CHECK_OUT)
	CHECK_LEF=$(call view_input,$(VIEWS_OUT)/$(DESIGN).lef) CHECK_DEF=$(FLOW_OUT)/final.def \
	    CHECK_PINS=$(VIEW_CHECK_OUT)/lef_pins.txt \
	    $(call pnr_run,scripts/views/check_lef.tcl,$(VIEW_CHECK_OUT)/lef.log)

# Pins of the LEF as the lef check read them
views-check-lef_pins:
	@mkdir -p $(VIEW_CHECK_OUT)
	python3 scripts/views/pins_match.py $(call view_input,$(VIEW_CHECK_OUT)/lef_pins.txt) $(FLOW_OUT)/final.def \
	    > $(VIEW_CHECK_OUT)/lef_pins.log 2>&1

views-check-liberty_%:
	@mkdir -p $(VIEW_CHECK_OUT)
	CHECK_VIEW="liberty $*" CHECK_LIBERTY=$(call view_input,$(VIEWS_OUT)/$(DESIGN)_$*.lib) CHECK_PORTS=$(VIEW_PORTS) \
	    $(call pnr_run,scripts/views/check_liberty.tcl,$(VIEW_CHECK_OUT)/liberty_$*.log)

views-check-spef_%:
	@mkdir -p $(VIEW_CHECK_OUT)
	CHECK_VIEW="spef $*" CHECK_SPEF=$(call view_input,$(VIEWS_OUT)/$(DESIGN)_$*.spef) CHECK_NETLIST=$(VIEW_NETLIST) \
	    VIEWS_CORNER=$* $(call pnr_run,scripts/views/check_spef.tcl,$(VIEW_CHECK_OUT)/spef_$*.log)

views-check-sdc_%:
	@mkdir -p $(VIEW_CHECK_OUT)
	CHECK_VIEW="sdc $(call view_words,$*)" CHECK_SDC=$(call view_input,$(VIEWS_OUT)/$(DESIGN)_$*.sdc) \
	    CHECK_NETLIST=$(VIEW_NETLIST) VIEWS_CORNER=$(lastword $(call view_words,$*)) \
	    $(call pnr_run,scripts/views/check_sdc.tcl,$(VIEW_CHECK_OUT)/sdc_$*.log)

# One line a view. A check that stops without its verdict fails.
views-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@failed=0; : > $(VIEWS_OUT)/check.txt; \
	for check in $(VIEW_CHECKS); do \
	    rm -f $(VIEW_CHECK_OUT)/$$check.log; \
	    $(MAKE) --no-print-directory views-check-$$check > $(VIEW_CHECK_OUT)/$$check.run 2>&1; status=$$?; \
	    line=$$(grep -hE '^(PASS|FAIL) ' $(VIEW_CHECK_OUT)/$$check.log 2>/dev/null | tail -n 1); \
	    if [ -z "$$line" ] || { [ $$status -ne 0 ] && [ "$${line%% *}" = PASS ]; }; then \
	        line="FAIL $$check: stopped without a verdict, see $(VIEW_CHECK_OUT)/$$check.log"; \
	    fi; \
	    case "$$line" in FAIL*) failed=$$((failed + 1));; esac; \
	    echo "$$line" >> $(VIEWS_OUT)/check.txt; \
	done; \
	cat $(VIEWS_OUT)/check.txt; \
	test $$failed -eq 0

# Views are built as far as they can be, and every check runs on what is there
views:
	@$(MAKE) --no-print-directory -k views-build; built=$$?; \
	$(MAKE) --no-print-directory views-check; checked=$$?; \
	test $$built -eq 0 && test $$checked -eq 0

# ----------------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------------

# Each check must fail on a broken copy of its view. The copies are made
# from the good views, which must be there. Two netlist copies each leave
# one SE pin open: the first in the netlist, which is now a clock gate's
# test enable, and the first of a scan flop.
VIEW_BAD := $(VIEWS_OUT)/bad

# $(1) check, $(2) its bad view
define view_bad_case
	if $(MAKE) --no-print-directory views-check-$(1) VIEW_INPUT=$(2) VIEW_CHECK_OUT=$(VIEW_BAD) \
	        > $(VIEW_BAD)/$(1).run 2>&1; then \
	    echo "MISS $(1): passed $(2)"; missed=$$((missed + 1)); \
	elif line=$$(grep -hE '^FAIL ' $(VIEW_BAD)/$(1).log 2>/dev/null | tail -n 1); [ -n "$$line" ]; then \
	    echo "caught $(1): $$line"; \
	else \
	    echo "MISS $(1): stopped without a verdict on $(2)"; missed=$$((missed + 1)); \
	fi;
endef

.PHONY: views-bad
views-bad:
	@test -f $(VIEW_PORTS) || { echo "run make views first"; false; }
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	@head -c 2000000 $(VIEWS_OUT)/$(DESIGN).gds > $(VIEW_BAD)/cut.gds
	@sed -e '0,/\.SE([^)]*)/s//.SE()/' $(VIEW_NETLIST) > $(VIEW_BAD)/unscanned.v
	@awk '/^ *SDF/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE()"); done = 1 } { print }' \
	    $(VIEW_NETLIST) > $(VIEW_BAD)/unscanned_flop.v
	@awk '!wired && /^ *wire / { print " wire odd_scan_enable;"; wired = 1 } \
	      /^ *ICG/ { gate = 1 } gate && !done && /\.SE\(/ { match($$0, /\.SE\([^)]*\)/); \
	          net = substr($$0, RSTART + 4, RLENGTH - 5); sub(/\.SE\([^)]*\)/, ".SE(odd_scan_enable)"); done = 1 } \
	      /^endmodule/ && done { print " INVx1_ASAP7_75t_R odd_scan_enable_inv (.A(" net "), .Y(odd_scan_enable));" } \
	      { print }' $(VIEW_NETLIST) > $(VIEW_BAD)/inverted_gate_enable.v
	@awk '/^  OBS/ { obs = 1 } obs && /LAYER M3 ;/ { getline; next } { print }' \
	    $(VIEWS_OUT)/$(DESIGN).lef > $(VIEW_BAD)/open_m3.lef
	@awk '!done && /^        RECT/ { $$2 += 0.144; $$4 += 0.144; done = 1 } { print }' \
	    $(VIEWS_OUT)/$(DESIGN).lef > $(VIEW_BAD)/moved_pin.lef
	@sed -e 's/pin("ahb_hready")/pin("ahb_hready_spare")/' $(VIEWS_OUT)/$(DESIGN)_slow.lib > $(VIEW_BAD)/renamed_pin.lib
	@awk '!done && /^\*[0-9]+ / { $$2 = "no_such_net"; done = 1 } { print }' \
	    $(VIEWS_OUT)/$(DESIGN)_slow.spef > $(VIEW_BAD)/unknown_net.spef
	@cp $(VIEWS_OUT)/$(DESIGN)_shift_fast.sdc $(VIEW_BAD)/unmatched.sdc
	@echo 'set_load 1 [get_ports no_such_port]' >> $(VIEW_BAD)/unmatched.sdc
	@$(MAKE) --no-print-directory views-check-lef VIEW_INPUT=$(VIEW_BAD)/moved_pin.lef \
	    VIEW_CHECK_OUT=$(VIEW_BAD)/moved_pin > /dev/null 2>&1 || true
	@missed=0; \
	$(call view_bad_case,gds,$(VIEW_BAD)/cut.gds) \
	$(call view_bad_case,netlist,$(VIEW_BAD)/unscanned.v) \
	$(call view_bad_case,netlist,$(VIEW_BAD)/unscanned_flop.v) \
	$(call view_bad_case,netlist,$(VIEW_BAD)/inverted_gate_enable.v) \
	$(call view_bad_case,lef,$(VIEW_BAD)/open_m3.lef) \
	$(call view_bad_case,lef_pins,$(VIEW_BAD)/moved_pin/lef_pins.txt) \
	$(call view_bad_case,liberty_slow,$(VIEW_BAD)/renamed_pin.lib) \
	$(call view_bad_case,spef_slow,$(VIEW_BAD)/unknown_net.spef) \
	$(call view_bad_case,sdc_func_slow,$(FUNC_SDC)) \
	$(call view_bad_case,sdc_shift_fast,$(VIEW_BAD)/unmatched.sdc) \
	test $$missed -eq 0 && echo "every view check failed on its bad view"

# ----------------------------------------------------------------------------
# Model against flat timing
# ----------------------------------------------------------------------------

# Worst setup and clock-to-output time of each interface, from the models
# and from flat timing of the final layout under the same constraints
$(VIEWS_OUT)/ports_%.txt: $(VIEWS_OUT)/final.stamp $(VIEWS_OUT)/$(DESIGN)_%.spef $(VIEW_MODEL_SDC) \
                          flow/views_ports.tcl flow/views_setup.tcl flow/libraries.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEW_MODEL_SDC) \
	    $(call pnr_run,flow/views_ports.tcl,$(VIEWS_OUT)/ports_$*.log) || { rm -f $@; false; }

.PHONY: views-compare
views-compare: views-build $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/ports_$(corner).txt)
	python3 scripts/views/compare_ports.py \
	    $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS_OUT)/$(DESIGN)_$(corner).lib \
	        $(VIEWS_OUT)/ports_$(corner).txt $(VIEWS_OUT)/$(DESIGN)_func_$(corner).sdc) \
	    > $(VIEWS_OUT)/compare.txt
	@cat $(VIEWS_OUT)/compare.txt
