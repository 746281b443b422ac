# ============================================================================
# route.tcl: global routing, repair, fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/cts.odb
set ::clock_tree_built 1
set reports $flow_out/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------------

# The reset pins are timed against the clocks in shift mode, while in
# functional mode they have no hold check, so hold is repaired with the
# shift constraints alone first. The functional constraints then replace
# every one of them that matters, since both modes set the same ports,
# clocks and cases.
read_constraints $::env(SHIFT_SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
if {[info exists slew_margin]} {
    # Case analysis holds scan_en in both modes, which hides the slew of its
    # buffer tree from repair. The case is lifted for one repair of slew and
    # load, and the constraints are read again after it.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -global_routing
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Fill and detailed routing
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, so the router sees the decap cells
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/route_drc.rpt -verbose 0
check_antennas -report_file $reports/route_antennas.rpt

write_db  $flow_out/routed.odb
write_def $flow_out/routed.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/routed.spef
read_spef -corner slow $flow_out/routed.spef
read_spef -corner fast $flow_out/routed.spef
report_checks -corner slow -path_delay max -group_path_count 5 > $reports/route_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/route_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $reports/route_summary.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -format end >> $reports/route_summary.rpt
report_wns >> $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
