# ============================================================================
# pdn.tcl: rails, straps, SRAM grids and supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pitch
# ----------------------------------------------------------------------------

# The SRAM columns draw the densest current, about 17 uA/um2 at 3 mW a
# macro, so they set the pitches. M7 and M8 straps 10.8 um apart and M9
# pins 21.6 um apart keep the drop of the grid near 6 mV, a third of the
# 3% limit at 0.63 V. Each SRAM's current spreads along its own M4 stripes
# to the nearest M5 strap, so the M5 straps over the macros stand 1.08 um
# apart. At 2.16 um that spread alone took the drop at an SRAM to 2.6%.
#
# M6 reaches M8 through M7 straps. A via stack straight from M5 to M8
# leaves an M6 landing as tall as the M8 strap, and the kit's rules allow
# M6 no wider than 0.64 um.

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 \
    -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 \
    -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# An SRAM column that no regular VSS strap of M7 covers draws its ground
# current along M6 to the next one. At release 1.0 that took the drop at
# the east column's macros to 2.95% at 3.75 mW a macro, against 1.1% at the
# others, so each such column gets a VSS strap of its own.
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set spans  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box xMax] / double($dbu) - $core_x}]]
    }
}

# The regular VSS straps stand a quarter pitch into the core and VDD
# half a pitch beyond. A column that no VSS strap covers gets one a
# quarter pitch beside the VDD strap over it.
set vss_offsets {}
foreach span [lsort -unique -real -index 0 $spans] {
    lassign $span x1 x2
    set covered 0
    set vdd ""
    for {set centre [expr {$m7_pitch / 4}]} {$centre < $x2} {set centre [expr {$centre + $m7_pitch / 2}]} {
        if {$centre - $m7_width / 2 >= $x1 && $centre + $m7_width / 2 <= $x2} {
            if {round(($centre - $m7_pitch / 4) / ($m7_pitch / 2)) % 2 == 0} {
                set covered 1
            } else {
                set vdd $centre
            }
        }
    }
    if {$vdd eq ""} {
        puts [format "pdn: no VDD strap of M7 over the SRAM column at %.3f um" [expr {$core_x + $x1}]]
    }
    if {!$covered && $vdd ne ""} {
        set offset [expr {$vdd + $m7_pitch / 4}]
        if {$offset + $m7_width / 2 > $x2} {
            set offset [expr {$vdd - $m7_pitch / 4}]
        }
        lappend vss_offsets $offset
    }
}
puts "pdn: [llength $vss_offsets] more VSS straps of M7 over SRAM columns"
foreach offset $vss_offsets {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -nets VSS \
        -offset $offset -pitch $m7_pitch -number_of_straps 1
}

# Cut pitches keep the via arrays to the kit's spacing of V6 and V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $slice_sram $store_sram] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 \
    -pitch $sram_m5_pitch -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
