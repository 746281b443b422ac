# ============================================================================
# wakefield_dq_deep.cfg.tcl: block settings of the deep derivative
# ============================================================================

set design_name        wakefield_dq_deep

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
set utilization_margin 0.005
set aspect_ratio       1.5
set core_margin        1.08

# Core outline fixed at the first synthesis of the deep block, at 54% with
# the spare cells
set frozen_core_size   {171.504 257.040}

# Each thread bank is two columns of four, one for each row half, facing
# each other across one channel. The bank, half-row group and row half of
# a macro are read from its instance name.
set column_count       8
set column_pairs       1
set slice_name_fields  {g_bank\\?\[(\d+)\\?\]\.g_rows\\?\[(\d+)\\?\]\.u_(\w+)\.u_macro$}
set slice_field_order  {bank half group}
set channel_width      12.0
set south_band_share   0.5
set store_band_gap     2.16
set macro_halo         1.0

# The pin escapes of two facing columns take 3.5 um each, which leaves
# about 3 um in the middle of each channel for the row-half and thread
# selects between the two columns' pins.
set pin_escape_width   3.5
set root_gate_pattern  u_dq.u_gate_*
set root_gate_pitch    1.3

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_table          pins_wakefield_dq_deep.txt

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_kinds        {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
                        NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
                        AO21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
                        AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                        BUFx2_ASAP7_75t_R}
set spare_kinds_dense  [concat $spare_kinds AO21x1_ASAP7_75t_R]
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_pitch        19.44
set spare_pitch_dense  8.64

# The register block's corner has the base block's size at the north-west
# of this outline, so a patch of release 1.2's shape finds the same groups.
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

# The tree is built of the two largest buffers alone. On the first
# placement of two netlists the latest arrival was 381 and 424 ps with
# BUFx4 and BUFx8 in the list as well, and 363 and 367 ps without them.
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer  BUFx8_ASAP7_75t_L

# The root buffer at the core_clk pin, which every sink stands behind, is
# then made a BUFx12f. On the first placement of the netlist without
# nested gates that took every arrival 8 ps earlier (latest 354 to 346 ps).
# A BUFx12f at the root of every tree made it 361 ps.
set clock_pin_buffer   BUFx12f_ASAP7_75t_L
# It stands at the pin: on the first layout with the input isolation gates
# CTS put it 12.4 um away, and the pin's stage took 14.9 ps.
set clock_pin_buffer_at_pin 1
# The buffers of the isolated input ports are BUFx2 RVT, against the BUFx3
# LVT that port buffering gives: at idle each toggles with its pin.
set isolation_port_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer   M6
set sink_cluster_size  24
set sink_cluster_span  40
set hold_margin        10
set max_insertion      350
set max_skew           80

# Two gates in series put a branch over the insertion limit on this die,
# so no sink may stand behind more than one.
set max_gates_in_series 1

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
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* ICG* *_SL}
set route_adjustment   0.25

# Sign-off read 0.369 ns of slew, against the limit of 0.32 ns, on a
# scan_en branch of 98 loads that repair had left, so slew and load are
# repaired once more after global routing, with a margin.
set slew_margin        20
