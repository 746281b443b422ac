# ============================================================================
# gate_verdict.tcl: clock gates that never close in any run
# ============================================================================

# Usage: tclsh gate_verdict.tcl EXPECTED_GATES OUT_DIR TEST ...
# Each TEST has OUT_DIR/TEST.log and OUT_DIR/TEST.status from its run.

lassign $argv expected out_dir
set tests [lrange $argv 2 end]

# Instance path within the design, without the escape of a flattened name
proc gate_name {path} {
    regsub {^[A-Za-z_][A-Za-z0-9_$]*\.[A-Za-z_][A-Za-z0-9_$]*\.} $path "" name
    return [string trim [string trimleft $name \\]]
}

set problems {}
set never {}
set figures {}

# Runs
foreach test $tests {
    set log_file $out_dir/$test.log
    if {![file exists $log_file] || ![file exists $out_dir/$test.status]} {
        lappend problems "$test did not run"
        continue
    }
    set status [string trim [read [set handle [open $out_dir/$test.status]]]]
    close $handle
    set handle [open $log_file]
    set lines [split [read $handle] \n]
    close $handle

    set summary ""
    set bench ""
    set errors {}
    set never_closed {}
    set unknown_gates 0
    foreach line $lines {
        if {[regexp {^CLOCK GATES } $line]} {
            set summary $line
        } elseif {[regexp {^BENCH (PASS|FAIL)} $line -> bench]} {
        } elseif {[regexp {GATE NEVER CLOSED (.+) open (\d+) unknown (\d+)$} $line -> gate open unknown]} {
            dict set never_closed [gate_name $gate] "open $open unknown $unknown"
        } elseif {[regexp {^GATE UNKNOWN } $line]} {
            incr unknown_gates
        } elseif {[regexp -nocase {^(error|fatal)|: (error|fatal)|^%(error|fatal)} $line]} {
            lappend errors $line
        }
    }

    if {$summary eq ""} {
        lappend problems "$test gave no summary"
        continue
    }
    if {![regexp {seen (\d+) never_closed (\d+) open_edges (\d+) closed_edges (\d+) unknown_edges (\d+) open_share ([0-9.]+)%} \
              $summary -> seen count open closed unknown share]} {
        lappend problems "$test summary not read: $summary"
        continue
    }
    if {$bench ne "PASS"} {
        lappend problems "$test bench [expr {$bench eq "" ? "gave no verdict" : "failed"}]"
    }
    if {[llength $errors] > 0} {
        lappend problems "$test: [lindex $errors 0]"
    }
    if {$status != 0 && [dict size $never_closed] == 0} {
        lappend problems "$test ended with status $status"
    }
    if {$seen != $expected} {
        lappend problems "$test saw $seen of $expected gates"
    }
    if {$count != [dict size $never_closed]} {
        lappend problems "$test counted $count gates never closed but named [dict size $never_closed]"
    }
    if {$unknown > 0} {
        lappend problems "$test had $unknown unknown edges at $unknown_gates gates that also closed"
    }

    puts [format "%-10s %5d gates  %4d never closed  %9d open  %9d closed  %5d unknown edges  %5.1f%% open" \
              $test $seen $count $open $closed $unknown $share]
    dict set never $test $never_closed
    lappend figures "$test $count"
    lappend shares "$test $share%"
}

# Gates never closed in any run
set held {}
if {[llength $problems] == 0} {
    set first [lindex $tests 0]
    foreach gate [dict keys [dict get $never $first]] {
        set in_all 1
        foreach test $tests {
            if {![dict exists $never $test $gate]} {
                set in_all 0
            }
        }
        if {$in_all} {
            lappend held $gate
        }
    }
}

set handle [open $out_dir/never_closed.txt w]
foreach gate $held {
    set counts {}
    foreach test $tests {
        lappend counts "$test [dict get $never $test $gate]"
    }
    puts $handle "$gate  [join $counts {, }]"
}
close $handle

# Verdict
if {[llength $problems] > 0} {
    puts "FAIL clock gates: [join $problems {; }]"
    exit 1
}
set runs "never closed by run: [join $figures {, }], open edges: [join $shares {, }]"
if {[llength $held] > 0} {
    set names [lrange $held 0 4]
    if {[llength $held] > 5} {
        lappend names "and [expr {[llength $held] - 5}] more in $out_dir/never_closed.txt"
    }
    puts "FAIL clock gates: [llength $held] of $expected never closed in any run ($runs): [join $names {, }]"
    exit 1
}
puts "PASS clock gates: all $expected close in at least one run ($runs)"
