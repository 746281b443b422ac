# ============================================================================
# cts.tcl: clock trees, then setup and hold repair behind them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/placed.odb
read_constraints
set reports $flow_out/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Clock wires are priced on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The tree builder's own options, such as its bound on skew, come from the
# environment that the make include of the tools sets.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_span \
    -balance_levels {*}$::env(PNR_CTS_ARGS)

# Buffer at the core_clk pin. With clock_pin_buffer_at_pin it also stands
# at the pin, inside the core, since the constraints' BUFx2 driver then
# charges only a short wire before it; the legalization below places it.
if {[info exists clock_pin_buffer]} {
    set block [ord::get_db_block]
    foreach iterm [[$block findNet core_clk] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $clock_pin_buffer]
            if {[info exists clock_pin_buffer_at_pin] && $clock_pin_buffer_at_pin} {
                set pin   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
                set core  [$block getCoreArea]
                set box   [$inst getBBox]
                set x [expr {max([$core xMin], min([$pin xCenter] - [$box getDX] / 2, [$core xMax] - [$box getDX]))}]
                set y [expr {max([$core yMin], min([$pin yCenter], [$core yMax]) - [$box getDY])}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                puts [format "cts: %s at %.3f %.3f um, beside the core_clk pin" [$inst getName] \
                          [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
            }
        }
    }
}

# With isolation_port_buffer set, the buffer of each port that drives an
# isolation gate becomes that cell once the tree is built. It drives only
# the gate beside it, and it toggles at idle with the pin. Done after the
# tree, so that the tree is built on the same placement.
if {[info exists isolation_port_buffer]} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $isolation_port_buffer]
    set count  0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 0
                $inst swapMaster $master
                $inst setDoNotTouch 1
                incr count
            }
        }
    }
    puts "cts: $count isolated port buffers made $isolation_port_buffer"
}

set_propagated_clock [all_clocks]

estimate_parasitics -placement

report_clock_skew -setup -corner slow > $reports/cts_skew.rpt
report_clock_skew -hold  -corner fast >> $reports/cts_skew.rpt

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which the
# constraints find again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db  $flow_out/cts.odb
write_def $flow_out/cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/cts_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $reports/cts_summary.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -format end >> $reports/cts_summary.rpt
report_wns >> $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
