# ============================================================================
# scan_swap.tcl: plain flops rebuilt as scan flops
# ============================================================================

# The scan replacement command stops on this kit, so each flop is rebuilt
# here as the scan flop of the same size and flavor, keeping its name and
# nets. SI stays open until the chains are stitched after placement.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach flop $flops {
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> edge size flavor
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set name [$flop getName]

    set wiring {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops rebuilt as scan flops"

# Synthesis ties the test enable of the clock gates that it infers low.
# Each gate gets scan_en instead, so that every gate opens in shift mode
# and the registers behind it shift.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
}
puts "scan_swap: test enable of $gates clock gates moved to scan_en"

# Any other storage cell has no scan twin and would be left out of the chains
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left] > 0} {
    error "scan_swap: [llength $left] storage cells without a scan twin, such as [lindex $left 0]"
}
