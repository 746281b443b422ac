# ============================================================================
# clock_report.tcl: flop and SRAM clock arrivals of one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $flow_out/final.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef

set mode   $::env(CLOCK_MODE)
set report [open $flow_out/reports/clock_$mode.rpt w]

# ----------------------------------------------------------------------------
# Arrivals by clock and sink kind
# ----------------------------------------------------------------------------

# Arrivals are the latest rising ones at the slow corner, derates included,
# at every flop clock pin and every SRAM clock pin.
puts $report [format "%-10s %-6s %6s %9s %9s %9s" clock sinks count earliest latest spread]
set failed 0
foreach clock {core_clk fab_clk} {
    set kinds [dict create flops {} srams {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match fakeregfile* [get_property [get_property $pin instance] ref_name]]} {
            dict lappend kinds flops [get_property $pin arrival_max_rise]
        }
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] -filter "name == rclk || name == wclk"] {
        if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
            dict lappend kinds srams [get_property $pin arrival_max_rise]
        }
    }
    set every {}
    foreach kind {flops srams} {
        set arrivals [lsort -real [dict get $kinds $kind]]
        if {[llength $arrivals] == 0} {
            continue
        }
        set every [concat $every $arrivals]
        puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f" $clock $kind [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    if {[llength $every] == 0} {
        puts $report "$clock reaches no flop or SRAM"
        incr failed
        continue
    }
    set every [lsort -real $every]
    set latest [lindex $every end]
    set skew   [expr {$latest - [lindex $every 0]}]
    puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f" $clock all [llength $every] [lindex $every 0] $latest $skew]
    if {$latest > $max_insertion || $skew > $max_skew} {
        incr failed
    }
}
puts $report "insertion limit $max_insertion ps, skew limit $max_skew ps: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
exit $failed
