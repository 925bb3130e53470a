# =============================================================================
# settings.tcl : layout settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set fp_site               asap7sc7p5t
set fp_utilisation        0.66
set fp_utilisation_tol    0.005
set fp_die_aspect         1.4
set fp_die_width          212.780
set fp_die_height         297.892
set fp_core_margin        0.00
set fp_row_height         0.27
set fp_site_width         0.054

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_pin_channel     7.0
# Two rows are cut above and below each macro row, so that the wires that
# cross from the band into a pin channel sideways find free tracks at the
# row's edge. With one row, the mended netlist overflowed M6 by one track
# above the north-west corner of FS2, on FS1 write data from logic near FS3.
set macro_halo            2.0
set macro_pin_pitch       0.048
set macro_row_south       {FS0 FS1 FS2 FS3 RQ0 RQ1 RQ2 RQ3}
set macro_row_north       {HG0 HG1 HG2 HG3 RQ4 RQ5 RQ6 RQ7}
set macro_export          {EX0 EX1}
set macro_row_orient      R0
set macro_export_orient   MY
set macro_export_gap      1.08
set macro_channel_fill_max 0.10

# Each unit's banks, named by the hierarchy as UNIT.g_bank[N].u_sram.u_macro
set macro_units {
  FS {fakeram_256x128 u_flow_store 4}
  RQ {fakeram_256x128 u_pairing    8}
  HG {fakeram_256x128 u_histogram  4}
  EX {fakeram_256x64  u_export     2}
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_hor_layers        {M4 M6}
set pin_ver_layers        {M5}
set pin_min_distance      2
set pin_west_span         80.0
set pin_east_span         60.0
set pin_corner_avoidance  2.0

# Ports of each edge in order, west and east edges from south to north,
# north and south edges from west to east, every bus from bit 0
# in_data ends the west edge at its north end, where place_pins had it. With
# in_data at the south end the lane state paths missed setup after routing.
set pin_west_order        {clk rst_n in_valid in_ready in_time in_flow in_bytes in_dir in_open in_fin in_data}
set pin_east_order        {out_data out_valid out_ready}
set pin_north_order       {hsel htrans hwrite hsize haddr hwdata hready hreadyout hresp hrdata hclk hresetn}
set pin_south_order       {scan_en scan_in scan_out}

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------

set tap_master            TAPCELL_ASAP7_75t_L
set tap_distance          25

set pdn_rail_width        0.018
set pdn_m5_width          0.312
set pdn_m5_spacing        0.072
set pdn_m5_pitch          5.4
set pdn_m6_width          0.544
set pdn_m6_spacing        0.096
set pdn_m6_pitch          5.4
# M6 straps stop this far inside the west and east die edges. The core
# reaches the die edge, and straps running to it broke M6 spacing beside
# 14 of the west M6 ports.
set pdn_m6_edge_gap       0.27
set pdn_m7_width          0.544
set pdn_m7_spacing        0.096
set pdn_m7_pitch          4.9
set pdn_m7_offset         2.0
set pdn_row_m7_straps     2
set pdn_row_m7_setback    3.0
set pdn_macro_m5_width    0.6
set pdn_macro_m5_pitch    2.16
# Wires that cross a macro sideways have only M6 there. Wider M6 straps over
# the macros pushed them into the strip below the south row, which overflowed.
set pdn_macro_m6_width    0.288
set pdn_macro_m6_pitch    2.7
set pdn_macro_halo        {1.0 0.5 1.0 0.5}
set pdn_m6_m7_cut_pitch   {0.34 0.08}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains           16
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude          {*u_rst_sync* *u_hrst_sync*}
set scan_first_stage      {*sync_q1*}
set scan_enable_port      scan_en

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_signal_layers   M2-M7
set place_clock_layers    M4-M7
set place_first_density   0.70
set place_density         0.72
set place_seed            1
set place_max_utilisation 80
set place_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
