# ============================================================================
# place.tcl: pins, scan chains, global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/floorplan.odb
read_constraints
set reports $flow_out/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# First placement, pins and chains
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]
source [file join $flow_dir scan_stitch.tcl]
buffer_ports

# The reset pins meet their synchronizers through two more buffers, because
# shift mode times them against the clocks with a hold check, which the
# functional repair never sees and the shift repair before routing judged
# 6 ps short at the fast corner.
foreach port {core_rst_n fab_rst_n} {
    foreach stage {1 2} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] \
            -buffer_name ${port}_hold$stage -net_name ${port}_hold$stage
    }
}

# Port buffers are kept through the later repairs, which otherwise fold a
# few of them into the logic they drive, and every port needs its buffer.
# The nets stay free, so that long port wires can still be buffered.
set kept_cells [get_cells -quiet {*_rst_n_hold*}]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend kept_cells [get_cells [$inst getName]]
        }
    }
}
set_dont_touch $kept_cells

# Each tie load, such as an SRAM mask pin, gets its own tie cell beside it
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout [lindex [get_lib_pins */$master/$port] 0]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
source [file join $flow_dir isolation.tcl]
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $flow_out/placed.odb
write_def     $flow_out/placed.def
write_verilog $flow_out/placed.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/place_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 100 -format end \
    > $reports/place_endpoints.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $reports/place_summary.rpt
report_wns >> $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area      >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt

global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
