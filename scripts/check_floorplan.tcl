# ============================================================================
# check_floorplan.tcl: layout held to the floorplan and scan plan
# ============================================================================

source [file join [file dirname [info script]] .. flow $::env(FLOW_DESIGN).cfg.tcl]

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0
set listed 0
proc verdict {item faults} {
    global passed failed
    if {[llength $faults] == 0} {
        puts "PASS $item"
        incr passed
    } else {
        puts "FAIL $item: [llength $faults] faults, first [lrange $faults 0 2]"
        incr failed
    }
}

# The figure and reason that signoff/misses.txt gives for a check's item
# of this block, or nothing
set misses_file [file join [file dirname [info script]] .. signoff misses.txt]
proc listed_miss {check item figure} {
    global misses_file design_name
    set path $misses_file
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set rows [split [read $file] \n]
    close $file
    foreach row $rows {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $row -> row_check row_item row_figure row_block reason] &&
            $row_check eq $check && $row_item eq $item && $row_block eq $design_name && ![string match #* $row_check]} {
            return [list $row_figure $reason]
        }
    }
    return ""
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set start_utilization 0.54
set outline_ratio     1.5
set chain_count       8
set signal_top        M7
set supply_layers     {M8 M9}

# The flow's own settings must name the same targets
set faults {}
if {$utilization != $start_utilization} {
    lappend faults "utilization $utilization"
}
if {$aspect_ratio != $outline_ratio} {
    lappend faults "aspect ratio $aspect_ratio"
}
if {$scan_chains != $chain_count || $fabric_chain != 0} {
    lappend faults "$scan_chains chains, fabric chain $fabric_chain"
}
foreach layers [list $signal_layers $clock_layers] {
    if {[lindex [split $layers -] end] ne $signal_top} {
        lappend faults "routing layers $layers"
    }
}
verdict flow_settings $faults

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set faults {}
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $outline_ratio) > 0.01} {
    lappend faults "height over width $ratio"
}
verdict outline $faults

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set share [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.2f %%" [expr {100 * $share}]]
set faults {}
set figure [format "%.2f" [expr {100 * $share}]]
set listing [listed_miss utilization floorplan $figure]
if {$stage eq "floorplan" && abs($share - $start_utilization) > $utilization_margin} {
    if {[llength $listing] == 2 && [lindex $listing 0] eq $figure} {
        puts "MISS utilization: $figure % at the start, listed in signoff/misses.txt: [lindex $listing 1]"
        incr listed
    } else {
        lappend faults "$figure % at the start"
    }
} elseif {$stage eq "floorplan" && [llength $listing] == 2} {
    lappend faults "$figure % at the start meets the target, but a miss is listed at [lindex $listing 0] %"
}
if {$stage eq "placed" && $share < $start_utilization} {
    lappend faults [format "%.2f %% after placement" [expr {100 * $share}]]
}
if {$listed == 0 || [llength $faults] > 0} {
    verdict utilization $faults
}

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Pins face west (R0). In facing pairs of columns the west one of each
# pair is mirrored (MY), with its pins on its east edge.
set slice_boxes {}
set store_boxes {}
set macro_orients [dict create]
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict set macro_orients [$inst getBBox] [list [$inst getName] [$inst getOrient]]
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] [$inst getPlacementStatus]"
    }
    switch $master \
        $slice_sram {lappend slice_boxes [$inst getBBox]} \
        $store_sram {lappend store_boxes [$inst getBBox]}
}
set slice_lefts [lsort -integer -unique [lmap box $slice_boxes {$box xMin}]]
foreach box [concat $slice_boxes $store_boxes] {
    set expected R0
    if {[info exists column_pairs] && $box in $slice_boxes && [lsearch $slice_lefts [$box xMin]] % 2 == 0} {
        set expected MY
    }
    lassign [dict get $macro_orients $box] name orient
    if {$orient ne $expected} {
        lappend faults "$name $orient"
    }
}
verdict macro_orientation $faults

# Inside the core and clear of each other
set faults {}
set macro_boxes [concat $slice_boxes $store_boxes]
foreach box $macro_boxes {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "SRAM at [microns [$box xMin]] [microns [$box yMin]] outside the core"
    }
    foreach other $macro_boxes {
        if {$other ne $box && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "SRAMs overlap at [microns [$box xMin]] [microns [$box yMin]]"
        }
    }
}
verdict macro_legal $faults

# Columns of equal x and no gap, the east one flush with the core
set faults {}
set columns [dict create]
foreach box $slice_boxes {
    dict lappend columns [$box xMin] $box
}
if {[dict size $columns] != $column_count} {
    lappend faults "[dict size $columns] columns"
}
set column_bottom 0
set column_top    0
foreach x [lsort -integer [dict keys $columns]] {
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [dict get $columns $x]]
    for {set part 1} {$part < [llength $boxes]} {incr part} {
        if {[[lindex $boxes $part] yMin] != [[lindex $boxes [expr {$part - 1}]] yMax]} {
            lappend faults "column at [microns $x] um is not stacked"
        }
    }
    set column_bottom [[lindex $boxes 0] yMin]
    set column_top    [[lindex $boxes end] yMax]
}
set east [lindex [lsort -integer [dict keys $columns]] end]
if {[[lindex [dict get $columns $east] 0] xMax] != [$core xMax]} {
    lappend faults "east column not at the core edge"
}

# Two columns of a pair face each other across one channel
if {[info exists column_pairs]} {
    set lefts [lsort -integer [dict keys $columns]]
    for {set column 0} {$column + 1 < [llength $lefts]} {incr column 2} {
        set west_right [[lindex [dict get $columns [lindex $lefts $column]] 0] xMax]
        set gap [microns [expr {[lindex $lefts [expr {$column + 1}]] - $west_right}]]
        if {abs($gap - $channel_width) > 0.5} {
            lappend faults "channel of [format %.3f $gap] um east of the column at [microns [lindex $lefts $column]] um"
        }
    }
}
verdict sram_columns $faults

# Store SRAMs in the south band, east of the middle
set faults {}
foreach box $store_boxes {
    if {[$box yMax] > $column_bottom || [$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
        lappend faults "store SRAM at [microns [$box xMin]] [microns [$box yMin]]"
    }
}
if {[llength $store_boxes] != 2} {
    lappend faults "[llength $store_boxes] store SRAMs"
}
verdict store_srams $faults

# No row within the halo, and a blockage over the pin escapes of each SRAM
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box [concat $slice_boxes $store_boxes] {
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            lappend faults "[$row getName] within the halo"
        }
    }
}
foreach box [concat $slice_boxes $store_boxes] {
    set covered 0
    set mirrored [expr {[lindex [dict get $macro_orients $box] 1] eq "MY"}]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {$mirrored} {
            set open_side [expr {[$area xMin] > [$box xMax] + $halo || [$area xMax] < [$box xMax] + $halo + round($pin_escape_width * $dbu)}]
        } else {
            set open_side [expr {[$area xMax] < [$box xMin] - $halo || [$area xMin] > [$box xMin] - $halo - round($pin_escape_width * $dbu)}]
        }
        if {!$open_side && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend faults "channel at [microns [$box xMin]] [microns [$box yMin]] open"
    }
}
verdict keep_outs $faults

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set faults {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$row_box yMin]]} {
        foreach span [dict get $taps [$row_box yMin]] {
            if {[lindex $span 0] >= [$row_box xMin] && [lindex $span 1] <= [$row_box xMax]} {
                set tapped 1
            }
        }
    }
    if {!$tapped} {
        lappend faults "[$row getName] ([microns [$row_box dx]] um)"
    }
}
verdict row_taps $faults

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

set clock_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach pin [[$block findBTerm core_clk] getBPins] {
    set clock_x [[$pin getBBox] xCenter]
}
set faults {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $root_gate_pattern [$inst getName]]} {
        continue
    }
    incr gates
    set box [$inst getBBox]
    if {[$box yMin] < $column_top || abs([$box xCenter] - $clock_x) > 0.25 * [$die dx]} {
        lappend faults "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]]"
    }
}
if {$gates == 0} {
    lappend faults "no root gates"
}
verdict root_gates $faults

# ----------------------------------------------------------------------------
# Supply grid and layers
# ----------------------------------------------------------------------------

set faults {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "no $name"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {$layer ni $layers} {
            lappend faults "$name has no $layer straps"
        }
    }
    foreach layer $layers {
        if {$layer in {M3 M4}} {
            lappend faults "$name has straps on $layer"
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne [lindex $supply_layers end]} {
        lappend faults "$name pins on [lsort -unique $pin_layers]"
    }
}
verdict supply_grid $faults

# Signal pins stay on the top signal layer and below
set faults {}
set top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict signal_layers $faults

if {$stage eq "floorplan"} {
    puts "$passed passed, $failed failed, $listed listed misses"
    exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# Each port group: edge, first and last share of the edge, layers
set pin_plan {
    drain_*      left   0.5  1.0  {M4 M6}
    replay_*     left   0.0  0.5  {M4 M6}
    fill_*       bottom 0.0  0.35 {M5 M7}
    stchk_*      bottom 0.25 0.8  {M5 M7}
    ahb_*        top    0.0  0.5  {M5 M7}
    fab_clk      top    0.0  1.0  {M5 M7}
    fab_rst_n    top    0.0  1.0  {M5 M7}
    core_rst_n   top    0.0  1.0  {M5 M7}
    scan_*       top    0.0  1.0  {M5 M7}
    core_clk     top    0.45 0.55 {M5 M7}
}
set faults {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge low high layers} $pin_plan {
        if {[string match $pattern $name]} {
            set rule [list $edge $low $high $layers]
            break
        }
    }
    if {$rule eq ""} {
        lappend faults "$name has no edge"
        continue
    }
    lassign $rule edge low high layers
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr placed_pins
            set layer [[$box getTechLayer] getName]
            switch $edge {
                left   {set on_edge [expr {[$box xMin] == [$die xMin]}]
                        set share [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]}
                bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]
                        set share [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]}
                top    {set on_edge [expr {[$box yMax] == [$die yMax]}]
                        set share [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]}
            }
            if {!$on_edge || $share < $low || $share > $high || $layer ni $layers} {
                lappend faults "$name $layer at [microns [$box xCenter]] [microns [$box yCenter]]"
            }
        }
    }
}
if {$placed_pins == 0} {
    lappend faults "no pins placed"
}
verdict pin_edges $faults

# ----------------------------------------------------------------------------
# Input isolation gates
# ----------------------------------------------------------------------------

# Every isolation gate of the RTL (an AND2 cell of a dq_isolate) is driven
# by the buffer of one input port and nothing else stands on the nets
# before it. Gate and buffer lie within isolation_reach of the pin's
# centre, and both nets are kept from repairs.
set isolation_reach 10.0
set faults {}
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match {*u_iso_*} [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] 0
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if {![string match BUF* [[$buffer getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set wire [$output getNet]
    set driven {}
    set other 0
    foreach iterm [$wire getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer} {
            continue
        }
        if {[dict exists $gates [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend driven $inst
        } else {
            incr other
        }
    }
    if {[llength $driven] == 0} {
        continue
    }
    set name [$bterm getName]
    if {[llength $driven] != 1 || $other != 0} {
        lappend faults "$name buffer drives [llength $driven] gates and $other other loads"
        continue
    }
    set gate [lindex $driven 0]
    dict set gates [$gate getName] 1
    if {![$net isDoNotTouch] || ![$wire isDoNotTouch]} {
        lappend faults "$name nets before its gate not kept"
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [list $buffer $gate] {
        set box [$inst getBBox]
        set distance [microns [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
        if {$distance > $isolation_reach} {
            lappend faults [format "%s %s %.1f um from the pin" $name [$inst getName] $distance]
        }
    }
}
dict for {name seen} $gates {
    if {!$seen} {
        lappend faults "$name not driven by a port buffer"
    }
}
if {[dict size $gates] == 0} {
    lappend faults "no isolation gates"
}
puts "isolation gates: [dict size $gates]"
verdict isolation_gates $faults

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads reached from a net through buffers and inverters
proc reached_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net   [lindex $nets 0]
        set nets  [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Clock port behind a clock pin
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

# Every scan flop and clock gate takes scan_en, through buffers only
set enabled [dict create]
foreach load [reached_loads [[$block findBTerm scan_en] getNet]] {
    if {[$load getTypeName] eq "dbITerm"} {
        dict set enabled [$load getId] 1
    }
}
set scan_flops 0
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    }
    if {[string match SDF* $master] || [string match ICG* $master]} {
        if {![dict exists $enabled [[$inst findITerm SE] getId]]} {
            lappend faults [$inst getName]
        }
    }
}
verdict scan_enable $faults

set faults {}
set stitched 0
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set domain [expr {$chain == $fabric_chain ? "fab_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next ""
        foreach load [reached_loads $net] {
            if {[$load getTypeName] eq "dbBTerm"} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended || [llength $next] != 1} {
            if {!$ended} {
                lappend faults "chain $chain breaks after $length flops"
            }
            break
        }
        set flop [lindex $next 0]
        if {[clock_port [$flop findITerm CLK]] ne $domain} {
            lappend faults "chain $chain holds [$flop getName] of another clock"
        }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$chain != $fabric_chain} {
        lappend core_lengths $length
    }
    set stitched [expr {$stitched + $length}]
    puts "scan chain $chain: $length flops"
}
if {$stitched != $scan_flops} {
    lappend faults "$stitched of $scan_flops scan flops in chains"
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1 + $longest / 100} {
    lappend faults "core chains from $shortest to $longest flops"
}
verdict scan_chains $faults

puts "$passed passed, $failed failed, $listed listed misses"
exit [expr {$failed > 0}]
