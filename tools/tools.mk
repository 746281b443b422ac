# ============================================================================
# tools.mk: tool commands and their options
# ============================================================================

# Threads of every run
THREADS      ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SEED   ?= 6
SYNTH_POWER  ?= 1

# $(1) output folder; the settings reach the script through its environment
synth_run = SYNTH_OUT=$(1) \
            SYNTH_TOP=$(DESIGN) \
            SYNTH_SOURCES="$(RTL_COPY)" \
            SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
            SYNTH_LIBS="$(SLOW_LIBS)" \
            SYNTH_LEFS="$(KIT_LEFS)" \
            SYNTH_RC=$(KIT_RC) \
            SYNTH_SDC=$(FUNC_SDC) \
            SYNTH_THREADS=$(THREADS) \
            SYNTH_KEEP="$(SYNTH_KEEP)" \
            SYNTH_SEED=$(SYNTH_SEED) \
            SYNTH_POWER=$(SYNTH_POWER) \
            SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" \
            SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) \
            SYNTH_ACTIVITY_SCOPE=$(SYNTH_ACTIVITY_SCOPE) \
            $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
            || (tail -n 30 $(1)/synth.log; false)

# $(1) output folder; the closing note with the estimate after layout
synth_note = grep -h '\[FLOW-04[012]\]' $(1)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV        ?= eqcheck
EQUIV_JOB    := tools/equiv.yaml
EQUIV_DROP   := python3 tools/drop_outputs.py

# $(1) reference file, written from the synthesized copy of the RTL
# without the scan outputs
equiv_reference = $(SYNTH) ref --top $(DESIGN) \
                  $(addprefix --lib ,$(SLOW_LIBS)) \
                  $(addprefix -G ,$(SYNTH_PARAMETERS)) \
                  --remove-port scan_out \
                  --findings $(1).findings \
                  -o $(1) $(RTL_COPY) > $(1).log 2>&1 \
                  || (tail -n 30 $(1).log; false)

# $(1) netlist, $(2) its copy without the scan outputs
equiv_netlist = $(EQUIV_DROP) $(DESIGN) $(1) $(2) scan_out

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

# $(1) job file
equiv_job = sed -e 's|@TOP@|$(DESIGN)|' \
                -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(SLOW_LIBS))))|" \
                -e 's|@THREADS@|$(THREADS)|' \
                $(EQUIV_JOB) > $(1)

# $(1) folder that holds the job, run in its real path since the checker
# refuses a path through a link
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
            || (tail -n 30 run.log; false)

# ----------------------------------------------------------------------------
# Layout and simulation
# ----------------------------------------------------------------------------

PNR          ?= laypnr
SIM          ?= poppy

# ----------------------------------------------------------------------------
# Metal-only patch
# ----------------------------------------------------------------------------

# $(1) patch folder, which holds patch.v and gets patch_mapped.v; $(2) the
# cells of the spare groups. The spares are RVT, so only RVT views are read.
patch_synth_run = PATCH_DIR=$(1) \
                  PATCH_CELLS="$(2)" \
                  PATCH_LIBS="$(foreach lib,$(SLOW_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))" \
                  PATCH_THREADS=$(THREADS) \
                  $(SYNTH) tools/patch_synth.tcl > $(1)/patch_synth.log 2>&1 \
                  || (tail -n 30 $(1)/patch_synth.log; false)
