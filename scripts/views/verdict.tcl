# ============================================================================
# verdict.tcl: result line of a view check
# ============================================================================

# One line for the view, and a non-zero exit when it fails
proc verdict {view faults figure} {
    if {[llength $faults] == 0} {
        puts "PASS $view: $figure"
        exit 0
    }
    puts "FAIL $view: [llength $faults] faults, [join [lrange $faults 0 2] {; }]"
    exit 1
}

# Warnings that a command prints, as a list of lines
proc warnings_of {command} {
    with_output_to_variable text $command
    return [lsearch -all -inline -nocase -regexp [split $text "\n"] {warning|error}]
}

# A file that must exist before a check can start
proc need_file {view path} {
    if {![file isfile $path]} {
        puts "FAIL $view: no $path"
        exit 1
    }
}
