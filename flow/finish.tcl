# ============================================================================
# finish.tcl: final views and reports of the routed block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/eco.odb
set ::clock_tree_built 1
read_constraints
set reports $flow_out/reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_def     $flow_out/final.def
write_verilog $flow_out/final.v
write_db      $flow_out/final.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, so they take the values of the
# extraction rules for the grid report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/final.spef
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef
report_checks -corner slow -path_delay max -group_path_count 5 > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/final_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $reports/final_summary.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -format end >> $reports/final_summary.rpt
report_wns >> $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
report_clock_skew -setup -corner slow > $reports/final_skew.rpt
report_clock_skew -hold  -corner fast >> $reports/final_skew.rpt

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Cells take their power at the slow corner with the timer's default
# activity, and each SRAM the 3 mW of the specification. The block is fed
# over all of its M9 pins.
foreach sram [get_cells -filter "ref_name =~ fakeregfile*" *] {
    set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power -corner slow
}
set_pdnsim_net_voltage -net VDD -voltage $slow_supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
report_power -corner slow > $reports/final_power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type FULL \
        -voltage_file $reports/final_ir_$net.csv
}
