# -----------------------------------------------------------------------------
# settings.tcl  Cluster top flow settings by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set top          rf_cluster
set rtl_files    [lsort [glob -nocomplain rtl/common/*.sv rtl/cluster/*.sv]]
set part_files   [lsort [glob -nocomplain rtl/common/*.sv rtl/part/*.sv]]
set sdc_file     constraints/rf_cluster.sdc
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

# The first flavour gives the flip-flops, ties and clock buffers, as in the
# partition
set flavours {L R}
set corner   SS

set sram_masters {fakeregfile_64x64 fakeram7_256x32}

set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*
}

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The outline that the top is planned for. The floorplan stops if the
# partition's abstract differs, because the die and the bump map follow it.
set part_cell   rf_part
set part_width  102.978
set part_height 96.12

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set synth_target_ps 1000
set synth_driver    BUFx2_ASAP7_75t_L
set synth_load_ff   3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set synth_buffer    {BUFx2_ASAP7_75t_L A Y}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set west_strip   15.0
set east_margin  5.0
set south_margin 5.0
set north_margin 5.0
set spine        30.0
set channel      10.0
set columns      4
set max_channel  12.0

set die_width  [expr {$west_strip + $columns * $part_width + ($columns - 1) * $channel + $east_margin}]
set die_height [expr {$south_margin + 2 * $part_height + $spine + $north_margin}]

set site        asap7sc7p5t
set core_margin 1.08
set macro_halo  2.0
set tap_cell    TAPCELL_ASAP7_75t_L
set tap_pitch   25

set pin_h_layers {M4 M6}
set pin_v_layers {M5 M7}

# The top's own flip-flops become scan cells, but for the test access port's
set scan_excluded_clocks {tck}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

set bump_pitch 50.0
set bump_size  20.0
set bump_file  [file join [file dirname [file normalize [info script]]] bumps.csv]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# width, pitch and offset of each VDD and VSS pair. The M7 straps run to
# the outermost M8 strap, so the M8 offset keeps the last M8 strap inside the
# core. At 2.0 it overran the core's north edge by 0.95 um and took the M7
# straps to within 0.09 um of the north engine pins on M7, which the router
# could not reach without breaking M7 spacing (25 violations).
set rail_width 0.018
set rail_pitch 0.54
set strap_m5   {0.12  2.7  0.300}
set strap_m6   {0.288 2.7  0.513}
set strap_m7   {0.544 5.4  2.0}
set strap_m8   {2.0   6.0  1.0}
set strap_m9   {2.0   6.0  2.0}
set min_share  15.0

# Core straps stop this far from a partition. It is under the row halo, so
# the outer rails of the margin rows still get their vias.
set pdn_halo   1.0

set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# The kit gives M8 and M9 no resistance, which stops drop analysis. Both take
# 0.40 ohm/sq, the M7 sheet figure, here per um at the tech LEF's 0.040 um width.
set rc_m8 1.0e-2
set rc_m9 1.0e-2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density    0.60
set min_signal_layer M2
set top_signal_layer M7
set timing_modes     {func mbist shift}

# The top's own chains, one for each clock, after the partitions' 0 to 15.
# They run in strips of this width from west to east.
set scan_chains      {16 core_clk 17 bus_clk}
set scan_band_width  5.4

# -----------------------------------------------------------------------------
# Power estimate
# -----------------------------------------------------------------------------

set supply_voltage   0.7
set part_power_mw    30.0
set cluster_power_mw 260.0
