# ============================================================================
# pins.tcl: ports placed by edge and interface
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle [expr {$height / 2}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# core_clk takes the M5 track nearest the middle of the north edge
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set clock_x    0
foreach x [$track_grid getGridX] {
    if {abs($x / double($dbu) - $width / 2) < abs($clock_x - $width / 2)} {
        set clock_x [expr {$x / double($dbu)}]
    }
}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $height] -force_to_die_boundary

# ----------------------------------------------------------------------------
# West edge: issue and execute
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names drain_*]  -region left:$middle-$height
set_io_pin_constraint -pin_names [port_names replay_*] -region left:0-$middle

# ----------------------------------------------------------------------------
# South edge: load-store unit
# ----------------------------------------------------------------------------

set fill_end  [expr {$fill_pins_end * $width}]
set stchk_end [expr {$stchk_pins_end * $width}]
set_io_pin_constraint -pin_names [port_names fill_*]  -region bottom:0-$fill_end
set_io_pin_constraint -pin_names [port_names stchk_*] -region bottom:$fill_end-$stchk_end

# ----------------------------------------------------------------------------
# North edge: fabric, resets and test
# ----------------------------------------------------------------------------

set west_of_clock [expr {$clock_x - 1.0}]
set east_of_clock [expr {$clock_x + 1.0}]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] fab_clk fab_rst_n] -region top:0-$west_of_clock
set_io_pin_constraint -pin_names [concat [port_names scan_*] core_rst_n]       -region top:$east_of_clock-$width

place_pins -hor_layers $west_layers -ver_layers $edge_layers \
    -corner_avoidance $pin_corner_keep -exclude right:*
