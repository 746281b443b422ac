# ============================================================================
# pins.tcl: ports at the places of the pin table
# ============================================================================

# Each signal pin keeps the layer and shape that it had in release 1.0.
# Both blocks' tables are generated from that release's pins: the base's
# moved onto its outline of release 1.5, the deep block's spread over its
# own outline.
if {![info exists pin_table]} {
    error "pins: the block's settings name no pin table"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set table [open [file join $flow_dir $pin_table]]
set placed 0

foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the design has no port $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus LOCKED
    incr placed
}
close $table

# A port that the table does not hold would be placed anew, so it stops the flow
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no place in the table"
    }
}
puts "pins: $placed ports placed as in $pin_table"
