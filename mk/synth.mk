# ============================================================================
# synth.mk: synthesis and equivalence targets
# ============================================================================

# Packages first, then the modules
RTL           ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC      ?= constraints/func.sdc
SYNTH_DIR     ?= $(BUILD)/synth
EQUIV_DIR     ?= $(BUILD)/equiv
NETLIST       ?= $(SYNTH_DIR)/$(DESIGN).v

# Synthesis weighs power on the testbench's sustained workload, run on the
# RTL at the layout's core period
SYNTH_ACTIVITY       = $(SYNTH_DIR)/activity/workload.vcd
SYNTH_ACTIVITY_SCOPE = $(BENCH_TOP)/dut
ACTIVITY_BENCH      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# Synthesis and the equivalence reference read one copy of the RTL, so an
# edit during a run cannot split them.
RTL_COPY      := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL)))

# Registers whose clock already passes a gate of the RTL get no second gate
# from synthesis on the deep block, whose tree has no room for two gates in
# series (Specification, section 11).
SYNTH_GATE_EXCEPT_wakefield_dq_deep := u_dq.u_sequencer.queue_* u_dq.u_sequencer.s3_* u_dq.u_sequencer.skid_* \
                                       u_dq.u_sequencer.s2_* u_dq.u_capture.entry_q* u_dq.u_store_check.rsp_thread* \
                                       u_dq.u_store_check.stchk_rsp_data* u_dq.u_sequencer.replay_*
SYNTH_GATE_EXCEPT := $(SYNTH_GATE_EXCEPT_$(DESIGN))

# The RTL default of STORE_ENTRIES holds unless a trial names another
STORE_ENTRIES ?=
SYNTH_PARAMETERS := $(if $(STORE_ENTRIES),STORE_ENTRIES=$(STORE_ENTRIES))

# ----------------------------------------------------------------------------
# Kit views at the slow corner
# ----------------------------------------------------------------------------

KIT           := $(FLOW_HOME)/platforms/asap7
KIT_LIB       := $(KIT)/lib/NLDM
SYNTH_VT      ?= R L

# Standard cells first, since the first library sets the units
SLOW_LIBS     := $(foreach vt,$(SYNTH_VT), \
                   $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
                 $(KIT_LIB)/fakeregfile_128x64.lib \
                 $(KIT_LIB)/fakeregfile_64x64.lib
KIT_LEFS      := $(KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(SYNTH_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RC        := $(KIT)/setRC.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs and settings, and is rewritten only
# when that hash changes, so a stage is redone on content and not on dates.
define hash_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(SYNTH_DIR)/inputs.stamp: $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) $(SYNTH_ACTIVITY) FORCE
	$(call hash_stamp,$(DESIGN) $(SYNTH_PARAMETERS) $(SYNTH_KEEP) seed=$(SYNTH_SEED) power=$(SYNTH_POWER) except=$(SYNTH_GATE_EXCEPT) $(SLOW_LIBS) $(KIT_LEFS) CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(EQUIV_DIR)/inputs.stamp: $(RTL) $(NETLIST) $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_JOB) FORCE
	$(call hash_stamp,$(DESIGN) $(SYNTH_PARAMETERS) $(SLOW_LIBS) $(NETLIST))

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The workload run must pass, or synthesis has no activity to weigh.

$(SYNTH_DIR)/activity/inputs.stamp: $(RTL) $(ACTIVITY_BENCH) $(DESIGN_JSON) $(wildcard tb/macros/*.v) FORCE
	$(call hash_stamp,workload CORE_PERIOD_PS=$(CORE_PERIOD_PS))

$(SYNTH_ACTIVITY): $(SYNTH_DIR)/activity/inputs.stamp
	@rm -f $@
	@{ printf '%s\n' $(RTL); $(call design_files,bench); printf '%s\n' tb/macros/*.v $(RTL_CELL_MODELS); } > $(@D)/files.f
	@$(call sim_run,$(@D)/files.f,$(BENCH_TOP),$(call sim_seed,1) +test=workload \
	    +period_ns=$(shell python3 -c 'print($(CORE_PERIOD_PS) / 1000)') $(call sim_dump,$@),$(@D)/workload.log) \
	    && grep -q '^BENCH PASS' $(@D)/workload.log \
	    || { echo "activity: the workload run on the RTL failed, see $(@D)/workload.log"; rm -f $@; false; }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.stamp
	@rm -f $@
	@echo "synthesis: $(DESIGN) $(SYNTH_PARAMETERS) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL) $(SYNTH_DIR)/rtl/
	@$(call synth_run,$(SYNTH_DIR))
	@cat $(SYNTH_DIR)/summary.txt
	@$(call synth_note,$(SYNTH_DIR))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job reads its inputs one folder below its own, with the stages of
# the synthesis run as hints.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.stamp
	@rm -f $@
	@rm -rf $(EQUIV_DIR)/in
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(NETLIST) against the RTL in $(EQUIV_DIR)"
	@$(call equiv_reference,$(EQUIV_DIR)/in/reference.v)
	@$(call equiv_netlist,$(NETLIST),$(EQUIV_DIR)/in/netlist.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(call equiv_job,$(EQUIV_DIR)/job.yaml)
	@$(call equiv_run,$(EQUIV_DIR))
	@tail -n 1 $(EQUIV_DIR)/run.log | tee $@

.PHONY: synth equiv synth-units
synth: $(SYNTH_DIR)/$(DESIGN).v
equiv: $(EQUIV_DIR)/equivalent

# ----------------------------------------------------------------------------
# Cells and area by unit
# ----------------------------------------------------------------------------

# A second run keeps the borders of the main units, so that their cells can
# be counted apart. Its total differs a little from the flat netlist's,
# because no logic is shared across the kept borders.
SYNTH_KEEP  ?=
SYNTH_UNITS := dq_capture dq_tracker dq_slice_buffer dq_store_check dq_sequencer dq_regs

synth-units:
	@$(MAKE) --no-print-directory $(BUILD)/synth_units/$(DESIGN).v \
	    SYNTH_DIR=$(BUILD)/synth_units SYNTH_KEEP="$(SYNTH_UNITS)"
	@python3 scripts/unit_cells.py $(BUILD)/synth_units/cells_by_module.txt $(DESIGN) $(SYNTH_UNITS)
