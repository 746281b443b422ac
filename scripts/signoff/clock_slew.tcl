# ============================================================================
# clock_slew.tcl: slew at every clock-tree pin against the SDC
# ============================================================================

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $flow_out/final.odb
set ::clock_tree_built 1
set mode $::env(SLEW_MODE)

# ----------------------------------------------------------------------------
# Clock-path limits as the constraints set them
# ----------------------------------------------------------------------------

# The limit is taken from each set_max_transition -clock_path as it is
# read, so that variables and sourced files count as in sign-off.
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global limits
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        foreach clock [lindex $args end] {
            set name [get_name $clock]
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach sdc $::env(SLEW_SDC) {
    read_sdc $sdc
}

proc finish {verdict line} {
    global mode
    puts "$verdict clock_slew: $mode $line"
    set result [open $::env(SIGNOFF_RESULT) a]
    puts $result "$verdict $mode $line"
    close $result
    exit [expr {$verdict eq "FAIL"}]
}

if {[dict size $limits] == 0} {
    finish N/A "sets no clock-path slew limit (set_max_transition -clock_path)"
}
read_spef -corner slow $flow_out/final.spef
read_spef -corner fast $flow_out/final.spef

# ----------------------------------------------------------------------------
# Clock-tree pins
# ----------------------------------------------------------------------------

# Every pin from the clock port down to the register and SRAM clock pins,
# through buffers, inverters and clock gates.
proc tree_pins {port} {
    set block [ord::get_db_block]
    set pins {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            lappend pins "[$inst getName]/$pin"
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Slews by corner
# ----------------------------------------------------------------------------

set worst_margin ""
set over 0
set checked 0
dict for {clock limit} $limits {
    foreach source [get_property [get_clocks $clock] sources] {
        set pins [tree_pins [get_name $source]]
        foreach corner {slow fast} {
            set worst 0.0
            set worst_pin ""
            foreach name $pins {
                sta::redirect_string_begin
                report_slews -corner $corner [get_pins $name]
                set text [sta::redirect_string_end]
                if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
                    error "clock_slew: no slew read at $name: $text"
                }
                set slew [expr {max($rise, $fall)}]
                incr checked
                if {$slew > $limit} {
                    incr over
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
            puts [format "%-8s %-6s %6d pins, worst %.1f ps at %s, limit %s ps" $clock $corner [llength $pins] $worst $worst_pin $limit]
            if {$worst_margin eq "" || $limit - $worst < [lindex $worst_margin 0]} {
                set worst_margin [list [expr {$limit - $worst}] $worst $limit $clock $corner $worst_pin]
            }
        }
    }
}

lassign $worst_margin margin worst limit clock corner pin
set line [format "worst %.1f ps against %s ps (%s, %s corner, %s), %d of %d pins over" \
              $worst $limit $clock $corner $pin $over $checked]
finish [expr {$over > 0 ? "FAIL" : "PASS"}] $line
