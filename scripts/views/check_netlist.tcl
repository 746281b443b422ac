# ============================================================================
# check_netlist.tcl: final netlist with its scan ports, flops and gates
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join [file dirname [info script]] verdict.tcl]
set netlist $::env(CHECK_NETLIST)
need_file netlist $netlist
source [file join $flow_dir views_setup.tcl]
read_kit_lefs

read_verilog $netlist
link_design $design_name

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set faults {}
set ports [get_ports *]
set list [open $::env(CHECK_PORTS) w]
foreach port $ports {
    puts $list "[get_full_name $port] [get_property $port direction]"
}
close $list

# Every scan port must reach the logic
set scan_ports [get_ports -quiet {scan_in* scan_out* scan_en}]
if {[llength $scan_ports] != 2 * $scan_chains + 1} {
    lappend faults "[llength $scan_ports] scan ports for $scan_chains chains"
}
set block [ord::get_db_block]
foreach port $scan_ports {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
        lappend faults "[get_full_name $port] unconnected"
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Full scan: every register but the SRAMs is a scan flop with both scan
# pins wired
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        lappend flops $cell
    }
}
set scan_flops 0
foreach flop $flops {
    if {![string match SDF* [get_property $flop ref_name]]} {
        lappend faults "[get_full_name $flop] is no scan flop"
        continue
    }
    incr scan_flops
    set inst [$block findInst [get_full_name $flop]]
    foreach name {SI SE} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend faults "[get_full_name $flop]/$name unconnected"
        }
    }
}
if {$scan_flops == 0} {
    lappend faults "no scan flops"
}

# ----------------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------------

# Every gate's test enable comes from scan_en through buffers, or through
# inverters in pairs, which repair may use as a buffer, so that shift
# clocks every register
proc from_scan_enable {net} {
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {!$inverted}]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return 0
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set iterm [$inst findITerm SE]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {![from_scan_enable $net]} {
        lappend faults "[$inst getName]/SE not driven from scan_en"
    }
}
if {$gates == 0} {
    lappend faults "no clock gates"
}

verdict netlist $faults [format "%d cells, %d ports, %d of %d flops are scan flops, %d scan ports, %d clock gates enabled by scan_en" \
    [llength [get_cells *]] [llength $ports] $scan_flops [llength $flops] [llength $scan_ports] $gates]
