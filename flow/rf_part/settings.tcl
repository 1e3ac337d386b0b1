# -----------------------------------------------------------------------------
# settings.tcl  Partition flow settings by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set top          rf_part
set rtl_files    [lsort [glob -nocomplain rtl/common/*.sv rtl/part/*.sv]]
set sdc_file     constraints/rf_part.sdc
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

# Flavours loaded for placement and timing. RVT is there for the RTL's clock
# gates and the ports' driving cell. SLVT is left out, because it is held to
# 25% of the instances.
set flavours {L R}
set corner   SS

set sram_masters {fakeregfile_64x64 fakeram7_256x32}

# Flip-flops other than DFFHQNx1 are kept out, so that every register has the
# scan twin SDFHx1 (DFFHQx4 has Q and no twin). Clock gates come from the RTL.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL*
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Cells are mapped in LVT alone. Adders stay generic logic for ABC (no FAx1 or
# HAxp5 map), which maps for delay against the core period.
set synth_flavours  {L}
set synth_target_ps 1000
set synth_driver    BUFx2_ASAP7_75t_L
set synth_load_ff   3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set synth_buffer    {BUFx2_ASAP7_75t_L A Y}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site          asap7sc7p5t
set utilization   0.52
set aspect        1.073
set core_margin   1.08

# Outline frozen at RTL freeze: 52% of the frozen netlist's cells after the
# scan swap and its macros, rounded up to whole rows and sites. The top places
# the partition at this size.
set core_size     {100.818 93.96}

# Macros by instance: the west column mirrored (MY) so that the pins face
# east, the east column in R0 with the pins facing west, both flush with the
# core edge. u_gpr sits gpr_offset above the core's south edge and u_rtf above
# it. u_wtf is inboard, 6 um clear of u_rtf_b and level with its top.
set macro_halo     2.0
set gpr_offset     10.92
set column_gap     2.0
set wtf_clearance  6.0
set macro_places {
  *u_gpr_a*  west  gpr  MY
  *u_rtf_a*  west  rtf  MY
  *u_gpr_b*  east  gpr  R0
  *u_rtf_b*  east  rtf  R0
  *u_wtf*    inner wtf  R0
}

# Rows narrower than this beside a macro get no tap, so they are cut
set row_min_width 14.0

set tap_cell   TAPCELL_ASAP7_75t_L
set tap_pitch  25

# Pins: north and south on M5, at least two tracks apart
set pin_layer    M5
set pin_min_step 0.096
set pin_depth    0.192

# Edge groups, west to east, each spread over its share of the span between
# the macro columns. Every port must fall in exactly one group.
set south_pins {
  port_a    0.40 {eng_rd_a_*}
  middle    0.20 {eng_wb_* eng_ready*}
  port_b    0.40 {eng_rd_b_*}
}
set north_pins {
  push      0.44 {push*}
  control_w 0.05 {event_wake* mbist_*}
  clocks    0.02 {core_clk bus_clk}
  control_e 0.05 {core_rst_n bus_rst_n test_mode scan_en scan_in* scan_out*}
  pull      0.44 {pull*}
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# width, spacing, pitch, offset. Each M5 strap's via stack down to the rails
# is centred on an M3 track, and the pair is six M3 tracks apart, so that the
# stacks' M3 and V3 shapes leave the tracks beside them legal.
set rail_width 0.018
set strap_m5   {0.12  0.096 2.7 0.309}
set strap_m6   {0.288 0.096 2.7 0.513}

# Each SRAM draws its current through M4 supply bars 0.77 um apart. With
# only the core straps at 5.4 um the drop at an SRAM was 1.6% against the
# 0.4% limit, so the SRAMs get wide M5 straps of their own every 1.08 um.
set sram_strap_m5 {0.216 0.096 1.08 0.300}
set sram_grid_halo 0.5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density    0.60
set min_signal_layer M2
set top_signal_layer M5
set min_clock_layer  M4

# Scan chains by clock, chain number as in the scan ports
set scan_chains {
  0 core_clk
  1 bus_clk
}

# Timing modes reported at placement; the first is the one the flow repairs
set timing_modes {func mbist shift}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um), where the platform default
# assumes 51 ohm/um and overbuilds the tree
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

set port_buffer       BUFx2_ASAP7_75t_R

# SRAM clock pins leave the net during tree synthesis and join the tree
# after it, each SRAM through a buffer of its own
set sram_clock_pins   {clk wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Repair runs at both corners with the mode ports free, so that the func,
# mbist and shift paths are repaired together. Hold keeps a margin for flat
# timing at the top, which reads hold inside a block a few ps worse.
set repair_corners    {SS FF}
set repair_free_ports {test_mode scan_en}
set setup_margin      0
set hold_margin       10

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router. With the
# platform's 0.25 on every layer, M2 and M3 carried 44% of their derated
# tracks and M4 and M5 only 28% and 14%, while M2 also takes the cell pin
# access beside the rails. Holding back more of M2 and M3 moves a quarter of
# the M2 demand onto M4 and M5 for 2% more wire, with no overflow.
set route_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.15
}
set congestion_iterations 30

# Margins in percent. One net at 314 ps of slew here read 335 ps once
# extracted, against the 320 ps limit.
set repair_slew_margin 20
set repair_cap_margin  20

# Setup margin in ps. The routed partition read setup 22.5 ps worse than
# its global route (+4.4 against +26.9 ps at SS, run rf_part_release), on
# paths into the SRAMs' data pins.
set grt_setup_margin 25

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The route must end clean. The router stops at the first pass without a
# violation, and this cap only ends a route that no longer converges.
set route_iterations 12

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Repair on extracted parasitics after routing. Flat timing read FF hold
# inside the partition 5.2 ps worse than the partition alone (+0.3 against
# +5.5 ps, run flat_checks), so hold keeps 6 ps here.
set eco_hold_margin 6
set eco_slew_margin 10
set eco_cap_margin  10

# Routes again after DRT-1231 on an untouched net, each after destroying
# one more net's wire
set eco_route_retries 3

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# Fillers of each flavour in use, so that the implant beside a cell is its own
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
set gds_allow_empty {fake.*}

# The final stage reads the ECO database, which repairs what the extracted
# parasitics show and routes it by the router's incremental mode (eco.tcl).
set final_input 7_eco

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set view_corners {SS TT FF}
set view_mode    func
