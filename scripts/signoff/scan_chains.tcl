# ============================================================================
# scan_chains.tcl: scan chains traced through a netlist
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_verilog $::env(SCAN_NETLIST)
link_design $::env(FLOW_DESIGN)

set block  [ord::get_db_block]
set chains 8
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

# ----------------------------------------------------------------------------
# Trace from each output back to its input
# ----------------------------------------------------------------------------

# Each link runs from a flop's QN to the next flop's SI, through buffers
# and inverters only. Every flop inverts, since the kit's scan flop has no
# Q output.
set visited [dict create]
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set source ""
    while {$source eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set source "undriven net [$net getName]"
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $visited [$inst getName]]} {
                set source "a loop at [$inst getName]"
                break
            }
            dict set visited [$inst getName] $chain
            incr flops
            incr inversions
            set next [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                incr inversions
            }
            set next [$inst findITerm A]
        } else {
            set source "[$inst getName] ($master)"
            break
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            set source "an open input of [$inst getName]"
            break
        }
    }

    set inverted [expr {$inversions % 2}]
    puts [format "chain %d: %5d flops, %s, from %s" $chain $flops [expr {$inverted ? "inverted" : "true"}] $source]
    if {$source ne "scan_in\[$chain\]"} {
        fault "chain $chain reaches scan_out\[$chain\] from $source"
    }
    lappend plusargs "+length$chain=$flops" "+inverted$chain=$inverted"
}

# ----------------------------------------------------------------------------
# Every scan flop on a chain
# ----------------------------------------------------------------------------

set scan_flops 0
set missed {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $visited [$inst getName]]} {
            lappend missed [$inst getName]
        }
    }
}
puts "scan flops: $scan_flops, on the chains: [dict size $visited]"
if {[llength $missed] > 0} {
    fault "[llength $missed] scan flops on no chain, such as [lindex $missed 0]"
}

set out [open $::env(SCAN_PLUSARGS) w]
puts $out [join $plusargs \n]
close $out
exit [expr {$faults > 0}]
