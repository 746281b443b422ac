# ============================================================================
# trial.tcl: clock tree and global route read before detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/cts.odb
set ::clock_tree_built 1
set trial $::env(TRIAL_OUT)
file mkdir $trial

read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $trial/congestion.rpt
write_guides $trial/route.guide
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Clock arrivals and slack, propagated clocks
# ----------------------------------------------------------------------------

report_clock_skew -setup -corner slow > $trial/skew.rpt
report_clock_latency -corner slow > $trial/latency.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $trial/summary.rpt
report_checks -corner fast -path_delay min -group_path_count 1 -format end >> $trial/summary.rpt
report_checks -corner slow -path_delay max -group_path_count 3 > $trial/setup.rpt
report_worst_slack -max >> $trial/summary.rpt
report_worst_slack -min >> $trial/summary.rpt

# ----------------------------------------------------------------------------
# M6 over the SRAM columns
# ----------------------------------------------------------------------------

# A guide of a horizontal layer stands for one track along its length, so
# the use of a column is the guides' length over it, as a share of the
# track length that the column spans. Straps are counted as free track.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]

set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_sram} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set spans {}
foreach x [lsort -integer [dict keys $columns]] {
    set parts [dict get $columns $x]
    set bottom [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 0}]]
    set top    [tcl::mathfunc::max {*}[lmap part $parts {lindex $part 1}]]
    lappend spans [list [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] \
                        [expr {[lindex $parts 0 2] / double($dbu)}] [expr {$top / double($dbu)}]]
}

set taken [lrepeat [llength $spans] 0.0]
set guides [open $trial/route.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 4] ne "M6"} {
        continue
    }
    lassign [lmap value [lrange $line 0 3] {expr {$value / double($dbu)}}] x1 y1 x2 y2
    set index 0
    foreach span $spans {
        lassign $span cx1 cy1 cx2 cy2
        set dx [expr {min($x2, $cx2) - max($x1, $cx1)}]
        set dy [expr {min($y2, $cy2) - max($y1, $cy1)}]
        if {$dx > 0 && $dy > 0} {
            lset taken $index [expr {[lindex $taken $index] + $dx * $dy / ($y2 - $y1) * $pitch}]
        }
        incr index
    }
}
close $guides

set report [open $trial/columns.rpt w]
puts $report "M6 use over each bank column at global route, west to east"
foreach span $spans used $taken {
    lassign $span cx1 cy1 cx2 cy2
    puts $report [format "column x %.3f to %.3f um, y %.2f to %.2f um: %.1f%%" $cx1 $cx2 $cy1 $cy2 \
        [expr {100 * $used / (($cx2 - $cx1) * ($cy2 - $cy1))}]]
}
close $report
