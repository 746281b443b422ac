# ============================================================================
# eco_bad.tcl: setup and shift-mode hold misses put into a routed design
# ============================================================================

set block [ord::get_db_block]
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Hold buffers taken out of the worst scan shift paths
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. Each buffer's loads move to the
# net ahead of it, and that net loses its wires, so the ECO has to route it
# again.
read_constraints $::env(SHIFT_SDC)
estimate_parasitics -placement
set cut_paths 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {![string match */SI [get_full_name [get_property $path_end endpoint]]]} {
        continue
    }
    set buffers {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[regexp {^hold\d+$} $name] && $name ni $buffers} {
            lappend buffers $name
        }
    }
    foreach name $buffers {
        set inst   [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
    }
    if {[llength $buffers] > 0 && [incr cut_paths] == 20} {
        break
    }
}

# ----------------------------------------------------------------------------
# Worst functional paths at the weakest size
# ----------------------------------------------------------------------------

# Every gate of the three worst core clock paths takes the smallest cell of
# its function and threshold voltage that the repairs may still use.
read_constraints
estimate_parasitics -placement
set visited {}
set weakened_count 0
foreach path_end [find_timing_paths -path_delay max -corner slow -path_group core_clk \
                      -group_path_count 3 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst findITerm Y] eq "NULL"
            || [lsearch -exact $visited $inst] >= 0} {
            continue
        }
        set pattern {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$}
        if {![regexp $pattern [[$inst getMaster] getName] -> function flavor]} {
            continue
        }
        set weakest NULL
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavor}\$" $name]} {
                    continue
                }
                set barred 0
                foreach barred_cells $dont_use_cells {
                    if {[string match $barred_cells $name]} {
                        set barred 1
                    }
                }
                if {!$barred && ($weakest eq "NULL" || [$master getWidth] < [$weakest getWidth])} {
                    set weakest $master
                }
            }
        }
        lappend visited $inst
        if {$weakest ne "NULL" && $weakest ne [$inst getMaster]} {
            $inst swapMaster $weakest
            incr weakened_count
        }
    }
}
puts "eco_bad: hold buffers taken out of $cut_paths shift paths, $weakened_count gates weakened"
