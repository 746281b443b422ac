# ============================================================================
# floorplan.tcl: outline, SRAM columns, rows, taps and root gates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$slice_sram.lef
read_lef $platform/lef/$store_sram.lef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

read_verilog $::env(SYNTH_NETLIST)
link_design $design_name

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twin, since they are swapped
# after the floorplan and the starting utilization includes scan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavor]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) ** 2}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps are estimated at two ends and one per tap distance in every row.
set tap  [$db findMaster $tap_master]
foreach library [$db getLibs] {
    if {[$library findSite $site_name] ne "NULL"} {
        set site [$library findSite $site_name]
    }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set tap_width   [expr {[$tap getWidth] / double($dbu)}]

set first_core  [expr {($cell_area + $macro_area) / $utilization}]
set first_width [expr {sqrt($first_core / $aspect_ratio)}]
set row_count   [expr {$first_core / $first_width / $row_height}]
set tap_area    [expr {$row_count * ($first_width / $tap_distance + 2) * $tap_width * $row_height}]

# The die is 1.5 times as tall as wide, and the core sits a margin inside.
# Widths snap to eight sites and heights to eight rows, which keeps the SRAM
# pins on M4 tracks.
set core_area   [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
set sum_sides   [expr {$core_margin * (1 + $aspect_ratio)}]
set die_width   [expr {($sum_sides + sqrt($sum_sides ** 2 - $aspect_ratio * (4 * $core_margin ** 2 - $core_area))) / $aspect_ratio}]
set width_step  [expr {8 * $site_width}]
set height_step [expr {8 * $row_height}]
set core_width  [expr {round(($die_width - 2 * $core_margin) / $width_step) * $width_step}]
set core_height [expr {round($core_area / $core_width / $height_step) * $height_step}]

# After RTL freeze the outline no longer follows the netlist
if {[info exists frozen_core_size]} {
    puts [format "floorplan: derived core %.3f x %.3f um, frozen core %s um" $core_width $core_height $frozen_core_size]
    lassign $frozen_core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

set slice_macros {}
set store_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $slice_sram {lappend slice_macros [$inst getName]} \
        $store_sram {lappend store_macros [$inst getName]}
}
set slice_macros [lsort -dictionary $slice_macros]
set store_macros [lsort -dictionary $store_macros]

set slice_master [$db findMaster $slice_sram]
set store_master [$db findMaster $store_sram]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]

# The store SRAMs stand four rows above the core edge, on the lowest row
# boundary that is also an M4 track.
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set sram_bottom [expr {$core_margin + 4 * $row_height}]

# Columns step by a multiple of 0.144 um, the common period of the M2 to M5
# tracks, so that every column meets the tracks as the east one does. Off
# that phase, the router's vias on the M4 pins touch the SRAMs' own supply
# stripes, which start 48 nm inside the edge.
set track_period  0.144
set column_x      {}
set column_orient {}
if {![info exists column_pairs]} {
    set column_pitch [expr {round(($slice_width + $channel_width) / $track_period) * $track_period}]
    for {set column 0} {$column < $column_count} {incr column} {
        lappend column_x [expr {$core_right - $slice_width - ($column_count - 1 - $column) * $column_pitch}]
        lappend column_orient R0
    }
} else {
    # Pairs of columns face each other, the west one mirrored (MY) so that
    # its pins lie on its east edge. That edge stands 3 nm short of the
    # phase of the R0 columns' pin edge, where pin access finds the most
    # access points on a mirrored macro, and a third fewer 1 nm further east.
    set pair_pitch   [expr {ceil((2 * $slice_width + $channel_width) / $track_period) * $track_period}]
    set mirror_shift [expr {fmod($slice_width, $track_period) + 0.003}]
    set mirror_step  [expr {round(($slice_width + $channel_width - $mirror_shift) / $track_period) * $track_period + $mirror_shift}]
    set pair_count   [expr {$column_count / 2}]
    for {set pair 0} {$pair < $pair_count} {incr pair} {
        set east_x [expr {$core_right - $slice_width - ($pair_count - 1 - $pair) * $pair_pitch}]
        lappend column_x [expr {$east_x - $mirror_step}] $east_x
        lappend column_orient MY R0
    }
}
set parts_per_column [expr {[llength $slice_macros] / $column_count}]

# The columns start above the store SRAMs on a row boundary that is also an
# M4 track. Where the outline leaves more height, a share of it goes south
# of the columns, to the store check and the sequencer.
set column_bottom [expr {ceil(($sram_bottom + $store_height + $store_band_gap) / $height_step) * $height_step}]
if {[info exists south_band_share]} {
    set free_height  [expr {$core_height - $parts_per_column * $slice_height}]
    set shared       [expr {round(($core_margin + $south_band_share * $free_height) / $height_step) * $height_step}]
    set column_bottom [expr {max($column_bottom, $shared)}]
}

# One column for each thread bank, west to east, four parts stacked. A bank
# of two columns holds row half 0 in the west one, and each half-row group
# stands at the same height in both, so that its two macros face each
# other.
set slice_places {}
if {![info exists slice_name_fields]} {
    set index 0
    foreach name $slice_macros {
        lappend slice_places $name [expr {$index / $parts_per_column}] [expr {$index % $parts_per_column}]
        incr index
    }
} else {
    set groups {}
    set halves {}
    foreach name $slice_macros {
        if {![regexp $slice_name_fields $name -> first second third]} {
            error "floorplan: no bank, group and row half in the name $name"
        }
        lassign [list $first $second $third] {*}$slice_field_order
        lappend groups $group
        lappend halves $half
    }
    set groups [lsort -dictionary -unique $groups]
    set halves [lsort -dictionary -unique $halves]
    if {[llength $groups] != $parts_per_column || [llength $halves] != 2} {
        error "floorplan: [llength $groups] half-row groups and [llength $halves] row halves in the slice macro names"
    }
    foreach name $slice_macros {
        regexp $slice_name_fields $name -> first second third
        lassign [list $first $second $third] {*}$slice_field_order
        lappend slice_places $name [expr {2 * $bank + [lsearch $halves $half]}] [lsearch $groups $group]
    }
}

foreach {name column part} $slice_places {
    set x [lindex $column_x $column]
    set y [expr {$column_bottom + $part * $slice_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orient $column] -exact
}

# The store SRAMs stand below the east columns that face west
set west_facing {}
foreach x $column_x orient $column_orient {
    if {$orient eq "R0"} {
        lappend west_facing $x
    }
}
set index 0
foreach name $store_macros {
    set x [lindex $west_facing [expr {[llength $west_facing] - [llength $store_macros] + $index}]]
    place_macro -macro_name $name -location [list $x $sram_bottom] -orientation R0 -exact
    incr index
}

foreach name [concat $slice_macros $store_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

set column_top [expr {$column_bottom + $parts_per_column * $slice_height}]
puts [format "floorplan: columns %.2f to %.2f um, north band %.2f um" $column_bottom $column_top [expr {$core_top - $column_top}]]
foreach x $column_x orient $column_orient {
    puts [format "floorplan: column at x %.3f to %.3f um, %s" $x [expr {$x + $slice_width}] $orient]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels beside the SRAM pins are kept from global placement for the
# pin escapes and the wires that cross the columns. Logic let into them
# drew more wires across the columns. The blockages are soft, so repair
# and hold buffers can still be set next to the pins. Between two facing
# columns the middle of the channel stays open for the logic that joins
# their pins.
proc channel_blockage {x y1 y2 {side west}} {
    global block dbu pin_escape_width macro_halo
    set sign [expr {$side eq "west" ? -1 : 1}]
    set near [expr {$x + $sign * $macro_halo}]
    set far  [expr {$near + $sign * $pin_escape_width}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round(min($near, $far) * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(max($near, $far) * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

foreach x $column_x orient $column_orient {
    if {$orient eq "R0"} {
        channel_blockage $x $column_bottom $column_top
    } else {
        channel_blockage [expr {$x + $slice_width}] $column_bottom $column_top east
    }
}
foreach name $store_macros {
    set box [[$block findInst $name] getBBox]
    channel_blockage [expr {[$box xMin] / double($dbu)}] $sram_bottom [expr {$sram_bottom + $store_height}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The root gates are set in the north band around the core_clk pin, in two
# rows from the third row down, on free sites between the taps, and stay
# where they are set. The rows above are left to the port buffers.
set gate_names {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $root_gate_pattern [$inst getName]]} {
        lappend gate_names [$inst getName]
    }
}
set gate_names [lsort -dictionary $gate_names]

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        lappend placed [$inst getBBox]
    }
}

set site_dbu  [$site getWidth]
set row_left  [expr {round($core_margin * $dbu)}]
set clock_x   [expr {$core_margin + $core_width / 2}]
set gate_rows 2
set per_row   [expr {int(ceil([llength $gate_names] / double($gate_rows)))}]

set index 0
foreach name $gate_names {
    set gate  [$block findInst $name]
    set width [[$gate getMaster] getWidth]
    set y     [expr {round(($core_top - (3 + 2 * ($index / $per_row)) * $row_height) * $dbu)}]
    set x     [expr {round(($clock_x + (($index % $per_row) - $per_row / 2.0) * $root_gate_pitch) * $dbu)}]
    set x     [expr {$row_left + (($x - $row_left) / $site_dbu) * $site_dbu}]

    # Step east past any tap in the way
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $placed {
            if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set x [expr {$row_left + int(ceil(double([$box xMax] - $row_left) / $site_dbu)) * $site_dbu}]
                set moved 1
            }
        }
    }

    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y && [[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] >= $x + $width} {
            $gate setOrient [$row getOrient]
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend placed [$gate getBBox]
    incr index
}
puts "floorplan: [llength $gate_names] root clock gates at the core_clk pin"

# ----------------------------------------------------------------------------
# Spare cells, scan flops and power grid
# ----------------------------------------------------------------------------

source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set total [expr {$total + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
}
puts [format "floorplan: utilization %.2f %%" [expr {100.0 * $total / ($core_width * $core_height)}]]

write_db  $flow_out/floorplan.odb
write_def $flow_out/floorplan.def
