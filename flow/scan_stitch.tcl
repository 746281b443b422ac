# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind a clock pin, traced back through gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set fabric_flops {}
set core_flops   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {![string match SDFH* $master]} {
        error "scan_stitch: [$inst getName] is not clocked on the rising edge"
    }
    switch [clock_port [$inst findITerm CLK]] {
        fab_clk  {lappend fabric_flops $inst}
        core_clk {lappend core_flops $inst}
        default  {error "scan_stitch: no clock port found for [$inst getName]"}
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Flops are taken in horizontal bands, west to east and back again, so that
# each link of a chain reaches only a near neighbour.
proc serpentine {flops} {
    global dbu scan_band
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set chains [list [serpentine $fabric_flops]]
set core_order [serpentine $core_flops]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer, where scan_out
# would be a second load on a metastable node. Such a flop changes places
# with the one before it.
proc output_net {flop} {
    global block
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] < 2} {
        error "scan_stitch: chain $chain has [llength $flops] flops"
    }
    if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $flop]
    }

    # Chain output, through a buffer that takes the place of the tie
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            set loaded 0
            foreach pin [$old getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $old
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $scan_out
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lset chains $chain $flops
    puts "scan_stitch: chain $chain, [llength $flops] flops"
}
