# ============================================================================
# views.mk: hand-off views and reports of the final layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Insertion delay and skew over the flops and SRAM clock pins, each mode
# in a session of its own
.PHONY: clock-report
clock-report: $(FLOW_OUT)/final.odb
	CLOCK_MODE=func CLOCK_SDC=$(FUNC_SDC) \
	    $(call pnr_run,flow/clock_report.tcl,$(FLOW_OUT)/clock_func.log)
	CLOCK_MODE=shift CLOCK_SDC=$(SHIFT_SDC) \
	    $(call pnr_run,flow/clock_report.tcl,$(FLOW_OUT)/clock_shift.log)
	@cat $(FLOW_OUT)/reports/clock_func.rpt $(FLOW_OUT)/reports/clock_shift.rpt
