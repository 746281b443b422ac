# ============================================================================
# libraries.tcl: kit and SRAM timing views of one corner
# ============================================================================

# $kit_corner is the kit's name of the corner (SS, FF); $corner, when given,
# is the timer's corner that takes the views.
proc read_corner_libraries {kit_corner {corner ""}} {
    global platform vt_flavors slice_sram store_sram
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set lib_dir $platform/lib/NLDM
    foreach flavor $vt_flavors {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${kit_corner}_nldm_$release
        }
    }
    read_liberty {*}$corner_option $lib_dir/$slice_sram.lib
    read_liberty {*}$corner_option $lib_dir/$store_sram.lib
}
