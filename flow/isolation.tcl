# ============================================================================
# isolation.tcl: input isolation gates beside their pins
# ============================================================================

# An input bus that issue or the LSU drives in every cycle passes through
# an AND gate with its register's enable (the RTL's dq_isolate). Each such
# gate and the buffer of its port stand at the pin, and both nets before
# the gate are kept as they are, so that a repair buffers only the gated
# wire. What the pins carry while nothing transfers then charges one
# buffer and one gate input. A gate's data input (A) names its port; the
# enable (B) comes from a register or a valid pin.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [ord::microns_to_dbu 0.5]
set gated 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    # The port's buffer, and the gates that it drives
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set wire  [[$buffer findITerm Y] getNet]
    set gates {}
    set other 0
    foreach iterm [$wire getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer} {
            continue
        }
        if {[string match {*u_iso_*} [$inst getName]] && [string match AND2* [[$inst getMaster] getName]] &&
            [[$iterm getMTerm] getName] eq "A"} {
            lappend gates $inst
        } else {
            incr other
        }
    }
    if {[llength $gates] == 0} {
        continue
    }
    if {[llength $gates] != 1 || $other != 0} {
        error "isolation: port [$bterm getName] drives [llength $gates] gates and $other other loads"
    }

    # Buffer and gate at the pin, inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
    foreach inst [list $buffer [lindex $gates 0]] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    $net setDoNotTouch 1
    $wire setDoNotTouch 1
    incr gated
}

if {$gated == 0} {
    error "isolation: no port drives an isolation gate"
}
puts "isolation: $gated ports with their buffer and gate at the pin"
