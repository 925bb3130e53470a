# =============================================================================
# settings_post.tcl : layout settings after placement
# =============================================================================

# -----------------------------------------------------------------------------
# Corners and cells
# -----------------------------------------------------------------------------

set post_corners               {slow fast}
set post_dont_use              {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# The delay cells fall under *xp* above. Hold repair gets them back, since
# they pad a short path for a fraction of the area of a buffer chain.
set post_hold_cells            {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set cts_root_buffer            BUFx12f_ASAP7_75t_L
set cts_buffers                {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_wire_layer             M5
set cts_max_skew               25.0
set cts_max_slew               60.0
set cts_sram_clock_pin         clk
set cts_sram_buffer            BUFx6f_ASAP7_75t_L
set cts_sram_buffer_offset     2.0

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set repair_setup_margin        0.0
set repair_hold_margin         10.0
set repair_max_buffer_pct      30

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

set scan_en_max_fanout         64

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set grt_signal_layers          M2-M7
set grt_clock_layers           M4-M7
# Share of each layer's tracks kept back from global routing. The grid for
# the strap-end feed takes a quarter of M6 and M7 over the band and more over
# the rows, and with the earlier shares (M2 0.20, M3 0.15, M4 to M6 0.10, M7
# 0.25) 2 to 12 edges overflowed by one track, at the band's edges over the
# request-queue macros and on M2 in the strip below the south row. Total use
# was 30 to 34% and M2 only 20%, so the shares were lowered where the
# misses were, and M2 keeps back none. M5 keeps back none either: it
# overflowed by a track at the same FS2 corner as M6 (see macro_halo). With
# the wider core of the 0.54 um margin, two single M3 edges in the band
# overflowed by a track at 32% use of M3, so M3 keeps back none.
set grt_layer_adjustment {
  M2 0.00
  M3 0.00
  M4 0.05
  M5 0.00
  M6 0.10
  M7 0.15
}
set grt_congestion_iterations  100

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

set drt_end_iteration          64
set drt_seed                   0
# Fill of every threshold voltage, since a row gap takes the implant of the
# cells beside it
set fill_cells {
  DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_*  FILLER_ASAP7_75t_*  FILLERxp5_ASAP7_75t_*
}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

set eco_setup_margin           0.0
set eco_hold_margin            $repair_hold_margin
set eco_setup_moves            {size buffer vt_swap}
set eco_hold_cell              HB1xp67_ASAP7_75t_L
set eco_hold_max_cells         200
set eco_vt_share               0.23
set eco_vt_slack               10.0
set eco_vt_margin              5.0
set eco_vt_batch               500
