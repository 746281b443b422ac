# ============================================================================
# synth.tcl: gatesyn script for wakefield_dq
# ============================================================================

set out $env(SYNTH_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, since the first library sets the units (ps, fF)
# and the register files are written in ns and pF.
read_liberty {*}$env(SYNTH_LIBS)

# Wires as the layout will see them
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_RC)

# Flops are swapped for SDFH scan flops after the floorplan, so cells
# without a scan twin are barred (Q-only and asynchronous flops, latches).
# Scan flops come only from the layout, and the first two patterns are the
# kit's own barred cells. Clock gates are the RTL's and the ones that clock
# gating below infers.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
    SDF*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_SOURCES)

# A run for the figures by unit keeps the units' borders
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $env(SYNTH_KEEP)
}

# Registers keep the names of the RTL, because sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay as written, also one that is always open.
set_dont_touch [get_cells *.u_icg]

# The revision field's tie cells stay, so that metal alone can move its bits.
set_dont_touch [get_cells {*.u_high *.u_low}]

# Enables of registers become clock gates on the smallest gate cell, and
# power is weighed on the activity of the workload run, so that a gate is
# only put where its registers hold in most cycles.
set_clock_gating -cells ICGx1_ASAP7_75t_R
if {[info exists env(SYNTH_GATE_EXCEPT)] && $env(SYNTH_GATE_EXCEPT) ne ""} {
    set_clock_gating -except $env(SYNTH_GATE_EXCEPT)
}
read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) $env(SYNTH_ACTIVITY)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The draw is pinned, because the netlist's size moves by about 2% from one
# draw to the next with any change of the text.
synthesize -stages $out/stages -seed $env(SYNTH_SEED) -power $env(SYNTH_POWER)
write_netlist $out/$env(SYNTH_TOP).v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                           > $out/results.txt
report_estimate -path_count 4            > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5              > $out/paths.txt
report_cell_usage -flat                  > $out/cells.txt
report_cell_usage                        > $out/cells_by_module.txt

# Summary figures
set cells       0
set buffers     0
set flops       0
set macros      0
set slvt        0
set area        0.0
set macro_area  0.0
foreach cell [get_cells *] {
    set master    [get_property $cell ref_name]
    set cell_area [get_property [get_lib_cells */$master] area]
    incr cells
    set area [expr {$area + $cell_area}]
    switch -glob -- $master {
        fakeregfile_* {
            incr macros
            set macro_area [expr {$macro_area + $cell_area}]
        }
        BUF* - HB*x* - TIEHI* - TIELO* {
            incr buffers
        }
        DFF* - SDF* {
            incr flops
        }
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set standard [expr {$cells - $macros}]

set summary [open $out/summary.txt w]
puts $summary [format "%-16s %s"   top          $env(SYNTH_TOP)]
puts $summary [format "%-16s %s"   parameters   $env(SYNTH_PARAMETERS)]
puts $summary [format "%-16s %d"   cells        $cells]
puts $summary [format "%-16s %d"   logic_cells  [expr {$cells - $buffers}]]
puts $summary [format "%-16s %d"   buffers_ties $buffers]
puts $summary [format "%-16s %d"   flops        $flops]
puts $summary [format "%-16s %d"   macros       $macros]
puts $summary [format "%-16s %.1f" area_um2     $area]
puts $summary [format "%-16s %.1f" cell_area    [expr {$area - $macro_area}]]
puts $summary [format "%-16s %.1f" slvt_pct     [expr {100.0 * $slvt / max($standard, 1)}]]
puts $summary [format "%-16s %.1f" wns_ps       [worst_slack -max]]
puts $summary [format "%-16s %.1f" tns_ps       [total_negative_slack -max]]
close $summary
