# ============================================================================
# wakefield_dq.cfg.tcl: block settings for the layout flow
# ============================================================================

set design_name        wakefield_dq

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform           $::env(FLOW_HOME)/platforms/asap7
set tech_lef           $platform/lef/asap7_tech_1x_201209.lef
set vt_flavors         {R L SL}
set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25.0
set slow_corner        SS
set fast_corner        FF
set slice_sram         fakeregfile_128x64
set store_sram         fakeregfile_64x64

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.54
set utilization_margin 0.002
set aspect_ratio       1.5
set core_margin        1.08

# Core outline fixed again at release 1.5 from the content of the release
# 1.4 floorplan (cells after the scan swap, spares, taps and SRAMs) at 54%,
# on the grid of 0.432 um by 2.16 um (Specification, section 7.1)
set frozen_core_size   {130.464 196.560}
set column_count       4
set channel_width      12.0
set store_band_gap     2.16
set macro_halo         1.0
set pin_escape_width   11.0
set root_gate_pattern  u_gate_*
set root_gate_pitch    1.3
set pin_table          pins_wakefield_dq.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group at each grid point: a scan flop, the gates of an enable, a
# write mux and a read-back term, and two buffers for hold, all RVT.
set spare_kinds        {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
                        NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
                        AO21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
                        AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                        BUFx2_ASAP7_75t_R}
# Every counter enable of a register patch takes one AO21x1, so groups in
# the register block's corner hold a second one.
set spare_kinds_dense  [concat $spare_kinds AO21x1_ASAP7_75t_R]
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_pitch        19.44
set spare_pitch_dense  8.64

# The register block's corner at the north-west, and within it the fabric
# line and the revision field, stand at fixed distances from the core's
# top-left corner.
lassign $frozen_core_size core_width core_height
set core_top           [expr {$core_margin + $core_height}]
set spare_dense_region [list $core_margin [expr {$core_top - 43.8}] [expr {$core_margin + 30.24}] $core_top]
set spare_fabric_line  [expr {$core_top - 15.8}]
set revision_origin    [list [expr {$core_margin + 7.56}] [expr {$core_top - 8.64}]]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m6_width           0.288
set m6_pitch           5.4
set m7_width           0.544
set m7_pitch           10.8
set m8_width           1.6
set m8_pitch           10.8
set m9_width           1.6
set m9_pitch           21.6
set sram_m5_pitch      1.08
set sram_power         3e-3
set slow_supply        0.63

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set fabric_chain       0
set scan_band          4.32
set scan_out_buffer    BUFx2_ASAP7_75t_R
set sync_first_stage   {*.stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Every tree's root, also the one behind each clock gate, is a BUFx8. A
# BUFx16f at each of the 400 or so gates that synthesis infers cost 0.1 mW
# under load, for 4 ps of insertion delay.
set clock_root_buffer  BUFx8_ASAP7_75t_L
set clock_wire_layer   M6
# A leaf cluster takes up to 32 sinks. With 24, the tree of the netlist
# with the input isolation gates took one buffer level more under the
# walk and store-check gates, and level balancing put it on every sink:
# 352.7 ps of insertion at SS against 338.7 ps with 32.
set sink_cluster_size  32
set sink_cluster_span  40
# Hold is repaired to 10 ps past zero at the fast corner, for the wires
# still to come.
set hold_margin        10
set max_insertion      350
set max_skew           80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M5-M7
set filler_cells       {}
foreach flavor $vt_flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavor
    }
}
# Repairs add no SLVT cells, so the SLVT share stays what synthesis chose.
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* ICG* *_SL}
set route_adjustment   0.25
