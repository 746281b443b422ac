# ============================================================================
# views_lef.tcl: abstract LEF of the final layout
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_DESIGN).cfg.tcl]

set flow_out  $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $flow_out/final.odb

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pins and outline
# ----------------------------------------------------------------------------

set draft [file join $views_out ${design_name}.lef.draft]
write_abstract_lef -bloat_occupied_layers $draft

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The writer blocks every layer in use, the implant layers and M9 too. M9
# holds only the supply pins, so its blockage would cover them. The view
# blocks the signal layers M1 to M7 and the M8 straps over the whole die,
# and nothing else.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set outline [format "%.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set input  [open $draft]
set output [open [file join $views_out ${design_name}.lef] w]
set skipping 0
set replaced 0
while {[gets $input line] >= 0} {
    if {$line eq "  OBS"} {
        set skipping 1
        puts $output $line
        foreach layer $blocked_layers {
            puts $output "    LAYER $layer ;"
            puts $output "      RECT $outline ;"
        }
        incr replaced
        continue
    }
    if {$skipping} {
        if {$line eq "  END"} {
            set skipping 0
            puts $output $line
        }
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $draft
if {$replaced != 1} {
    error "the abstract has $replaced obstruction sections, expected one"
}
