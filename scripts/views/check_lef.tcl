# ============================================================================
# check_lef.tcl: abstract LEF read with the kit's technology LEF
# ============================================================================

source [file join [file dirname [info script]] .. .. flow $::env(FLOW_DESIGN).cfg.tcl]
source [file join [file dirname [info script]] verdict.tcl]
set lef  $::env(CHECK_LEF)
set def  $::env(CHECK_DEF)
set view lef
need_file $view $lef
need_file $view $def

read_lef $tech_lef
set faults [warnings_of [list read_lef $lef]]

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    verdict $view [list "no macro $design_name in $lef"] ""
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Shapes are compared in nanometres
proc nanometres {value} {
    global dbu
    return [expr {round($value * 1000.0 / $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die comes from the final DEF
set file [open $def]
set units ""
set die ""
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
    }
}
close $file
if {$units eq "" || $die eq ""} {
    verdict $view [list "no units or die area in $def"] ""
}
set die_nm [lmap size $die {expr {round($size * 1000.0 / $units)}}]
set size_nm [list [nanometres [$master getWidth]] [nanometres [$master getHeight]]]
if {$size_nm ne $die_nm} {
    lappend faults "size $size_nm nm, die $die_nm nm"
}
if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pins [open $::env(CHECK_PINS) w]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            puts $pins [format "%s %s %d %d %d %d" $name $layer \
                [nanometres [$box xMin]] [nanometres [$box yMin]] [nanometres [$box xMax]] [nanometres [$box yMax]]]
        }
    }
    if {[llength $layers] == 0} {
        lappend faults "$name has no shape"
    }
    if {$type in {POWER GROUND}} {
        dict set supplies $name $type
        if {[lsort -unique $layers] ne "M9"} {
            lappend faults "$name on [lsort -unique $layers]"
        }
    } else {
        incr signals
        foreach layer $layers {
            if {$layer ni $signal_layers} {
                lappend faults "$name on $layer"
            }
        }
    }
}
close $pins
if {$supplies ne [dict create VDD POWER VSS GROUND]} {
    lappend faults "supply pins $supplies"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Every signal layer must be blocked over the whole outline
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {[nanometres [$box xMin]] <= 0 && [nanometres [$box yMin]] <= 0 &&
        [nanometres [$box xMax]] >= [lindex $die_nm 0] && [nanometres [$box yMax]] >= [lindex $die_nm 1]} {
        lappend blocked [$layer getName]
    }
}
foreach layer $signal_layers {
    if {$layer ni $blocked} {
        lappend faults "$layer not blocked over the outline"
    }
}

verdict $view $faults [format "%.3f x %.3f um, %d signal pins on M1 to M7, VDD and VSS on M9, blocked on %s" \
    [expr {[lindex $size_nm 0] / 1000.0}] [expr {[lindex $size_nm 1] / 1000.0}] $signals [join [lsort -unique $blocked] " "]]
