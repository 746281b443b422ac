# ============================================================================
# spares.tcl: spare-cell groups on a fixed grid
# ============================================================================

# Each group is one row of cells set side by side at a grid point, fixed
# before placement so that every later step builds around it. Inputs go to
# the group's own tie-low cell; the flop's clock goes to its domain's clock
# port and its scan pins to scan_en and the chain.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set core        [$block getCoreArea]
set site_dbu    [$site getWidth]
set row_dbu     [$site getHeight]
set tie_master  [$db findMaster $spare_tie]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------

# Macros count with their halo, and the soft channel blockages are kept
# clear too, since they hold the SRAM pin escapes.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set hard {}
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend hard [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                           [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    } else {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
            return $box
        }
    }
    return ""
}

proc row_at {y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            return $row
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------

# Cells are set west to east from the grid point, stepping past taps and
# earlier groups. A group that would reach a macro, a channel or the end of
# its row is left out.
proc place_group {name x y domain kinds} {
    global block db dbu site_dbu hard taps tie_master scan_enable

    set row [row_at $y]
    if {$row eq "NULL"} {
        return 0
    }
    set row_box [$row getBBox]
    set origin  [$row_box xMin]
    set x [expr {$origin + (($x - $origin) / $site_dbu) * $site_dbu}]

    set masters [list $tie_master]
    foreach kind $kinds {
        lappend masters [$db findMaster $kind]
    }

    set spots {}
    foreach master $masters {
        set width  [$master getWidth]
        set height [$master getHeight]
        while {[set box [overlaps $taps $x $y [expr {$x + $width}] [expr {$y + $height}]]] ne ""} {
            set x [expr {$origin + int(ceil(double([lindex $box 2] - $origin) / $site_dbu)) * $site_dbu}]
        }
        if {$x + $width > [$row_box xMax] || [overlaps $hard $x $y [expr {$x + $width}] [expr {$y + $height}]] ne ""} {
            return 0
        }
        lappend spots $x
        set x [expr {$x + $width}]
    }

    set tie_net [odb::dbNet_create $block ${name}_low]
    set cells {}
    set index 0
    foreach master $masters spot $spots {
        if {$index == 0} {
            set inst [odb::dbInst_create $block $master ${name}_tie]
        } else {
            set inst [odb::dbInst_create $block $master ${name}_[format %02d $index]]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $spot $y
        $inst setPlacementStatus FIRM
        lappend cells $inst
        lappend ::taps [list $spot $y [expr {$spot + [$master getWidth]}] [expr {$y + [$master getHeight]}]]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$index == 0} {
                $iterm connect $tie_net
            } elseif {[$iterm isOutputSignal]} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm $domain] getNet]
            } elseif {$pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$pin ne "SI"} {
                $iterm connect $tie_net
            }
        }
        incr index
    }

    # Repair would split the tie net by its fanout, so the net and every
    # cell but the flop are held.
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    return 1
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# A coarse grid covers the core, and a finer one the register block's
# corner, where register patches land. Groups there hold the corner's own
# list of kinds, and those above the fabric line clock their flop on
# fab_clk. All others clock it on core_clk.
proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

lassign $spare_dense_region dense_x1 dense_y1 dense_x2 dense_y2
set groups [dict create core_clk 0 fab_clk 0]
set spare_count 0
foreach {pitch x1 y1 x2 y2 dense} [list \
        $spare_pitch_dense $dense_x1 $dense_y1 $dense_x2 $dense_y2 1 \
        $spare_pitch [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                     [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] 0] {
    set step_x [to_dbu $pitch]
    set step_y [expr {round($pitch * $dbu / $row_dbu) * $row_dbu}]
    set column 0
    for {set x [expr {[to_dbu $x1] + $step_x / 2}]} {$x < [to_dbu $x2]} {incr x $step_x} {
        set line 0
        for {set y [expr {[$core yMin] + (([to_dbu $y1] - [$core yMin] + $step_y / 2) / $row_dbu) * $row_dbu}]} \
            {$y < [to_dbu $y2]} {incr y $step_y} {
            set in_dense [expr {$x >= [to_dbu $dense_x1] && $x < [to_dbu $dense_x2] && \
                                $y >= [to_dbu $dense_y1] && $y < [to_dbu $dense_y2]}]
            if {$in_dense == $dense} {
                set domain [expr {$dense && $y >= [to_dbu $spare_fabric_line] ? "fab_clk" : "core_clk"}]
                set name  [format "spare_%s%02d_%02d" [expr {$dense ? "r" : "g"}] $column $line]
                set kinds [expr {$dense ? $spare_kinds_dense : $spare_kinds}]
                if {[place_group $name $x $y $domain $kinds]} {
                    dict incr groups $domain
                    incr spare_count [llength $kinds]
                }
            }
            incr line
        }
        incr column
    }
}

# ----------------------------------------------------------------------------
# Revision field
# ----------------------------------------------------------------------------

# The revision ties stand in pairs in one fixed row beside the ID read
# logic, so that a bit moves to its other cell with a short wire. They and
# their nets are held, since tie repair would otherwise give each load a
# new tie and drop the pair.
lassign $revision_origin origin_x origin_y
set x [to_dbu $origin_x]
set y [to_dbu $origin_y]
set row [row_at $y]
set revision_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision_cells $bit $side $inst
    }
}
set revision_ties 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        if {![dict exists $revision_cells $bit $side]} {
            error "spares: no revision tie u_$side of bit $bit"
        }
        set inst [dict get $revision_cells $bit $side]
        set width [[$inst getMaster] getWidth]
        while {[set box [overlaps $taps $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]] ne ""} {
            set x [lindex $box 2]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        set x [expr {$x + $width}]
        incr revision_ties
    }
}

puts "spares: [dict get $groups core_clk] groups on core_clk, [dict get $groups fab_clk] on fab_clk, $spare_count spare cells, $revision_ties revision ties"
