# ============================================================================
# views_ports.tcl: flat setup and clock-to-output times at the ports
# ============================================================================

source [file join [file dirname [info script]] views_setup.tcl]

read_db $flow_out/final.odb
read_spef [view_file $corner.spef]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------------

# Times are those that the model stands for, from the ideal clock edge at
# the clock port. An input's setup time is the period less its slack and
# its own arrival, and an output's time is its latest arrival.
set interfaces [dict create \
    west  {core_clk {drain_* replay_*}} \
    south {core_clk {fill_* stchk_*}} \
    north {fab_clk  {ahb_*}}]

set report [open [file join $views_out ports_$corner.txt] w]
puts $report [format "%-6s %-28s %-6s %-9s %10s" interface port kind clock time_ps]
dict for {interface entry} $interfaces {
    lassign $entry clock patterns
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set slack [get_property $port slack_max]
            if {$slack eq "INF"} {
                puts $report [format "%-6s %-28s %-6s %-9s %10s" $interface $name setup $clock none]
                continue
            }
            set time [expr {$period - $slack - [get_property $port arrival_max_rise]}]
            puts $report [format "%-6s %-28s %-6s %-9s %10.2f" $interface $name setup $clock $time]
        } else {
            set time [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
            puts $report [format "%-6s %-28s %-6s %-9s %10.2f" $interface $name output $clock $time]
        }
    }
}
close $report
