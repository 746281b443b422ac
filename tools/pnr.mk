# ============================================================================
# pnr.mk: place-and-route command line
# ============================================================================

PNR         ?= laypnr
PNR_THREADS ?= $(THREADS)

# $(1) flow script, $(2) its log; the end of the log is shown on failure
pnr_run = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
          || (tail -n 30 $(2); false)

# The tree builder trades skew for slack unless it is bounded, and the
# specification's skew is 80 ps at the slow corner.
PNR_CTS_ARGS ?= -max_skew 60
export PNR_CTS_ARGS
