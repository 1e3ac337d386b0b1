# -----------------------------------------------------------------------------
# backend.tcl  Cluster top settings from clock tree to GDS
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF in one session
set repair_corners    {SS FF}
set repair_free_ports {test_mode scan_en}
set setup_margin      0
set hold_margin       10

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------

# Each trunk runs north in the west strip at x_north, turns at y_east in the
# spine and runs east to the middle of the partition clock pins, where a
# binary tree splits it to the four columns. Repeaters stand at most
# trunk_step apart.
set trunk_buffer  BUFx12f_ASAP7_75t_L
set trunk_step    60.0
set trunk_layers  {north M7 east M6}

# The rule widens only the trunk's own layers. Double width on every layer
# left Rect Only violations where the wide wire meets the repeaters' pins and
# vias on M2 to M5, and the deck forbids an M6 or M7 width that is an even
# multiple of the minimum, so the trunk is three times as wide. A wire wider
# than 0.033 um on M6 or M7 needs 0.072 um to its neighbours in the deck's
# spacing table; the detailed router keeps a rule net the rule's own spacing
# from others and does not raise it to the table's, so the rule gives the
# table's figure. Twice the minimum (0.064 um) let signal wires on the second
# track beside a trunk, which the router took as clean and sign-off's
# spacing check did not.
set trunk_ndr     clock_trunk
set trunk_width   {M6 *3 M7 *3}
set trunk_spacing {M6 0.072 M7 0.072}

#              clock     x_north y_east
set trunks {
               core_clk  4.0     112.1
               bus_clk   9.0     120.1
}

# The top's flip-flops hang on one tap net a column, fed through a chain of
# delay buffers that brings them level with the partitions' flip-flops. The
# script places the delay cells itself, so the flow's ban on *xp* cells does
# not reach them.
set tap_buffer        BUFx4_ASAP7_75t_L
set delay_buffer      HB4xp67_ASAP7_75t_L
set fine_delay_buffer BUFx2_ASAP7_75t_L
set max_delay_stages  24

# -----------------------------------------------------------------------------
# Clock tree synthesis
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set min_clock_layer   M4

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set route_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}
set congestion_iterations 30

# Margins of the repairs on global-route parasitics. Without them the routed
# top had 22 pins up to 363 ps of slew against 320 ps and one engine event
# input 8.3 ps short of hold at SS (run outline52), where the tree's routed
# taps came out later than their estimate.
set repair_slew_margin 20
set repair_cap_margin  20
set route_hold_margin  15

# The engine event inputs go straight to the top's own core_clk flip-flops,
# whose routed clock arrived up to 18 ps later than estimated here. Their
# clock pins are repaired with a hold uncertainty of 28 ps, the SDC's 8 ps and
# 20 ps more, and the SDC is read again after the repair. On every core_clk
# endpoint the same margin asked for buffers on 1,588 paths into the
# partitions, and on the bus_clk flip-flops too on 7,422 endpoints, where
# repair had added 4,892 buffers and still went on. Set on the partition's
# global-route views, it was read again on its final views: the routed top
# kept core_clk hold +11.9 ps at FF and +19.9 ps at SS (run
# clock_stage_balance), above the ECO's 10 ps, so it stays.
set core_clk_repair_hold_uncertainty 28

# Flat timing of the second rebuild read 3.1 ps short of hold at FF on a pull
# request input where the top alone read +2.5 ps (run flat_outline): the
# ports' budgets count from the register nearest the mean clock arrival,
# which flat timing finds among the partitions' flip-flops. The bus inputs'
# minimum delay is lowered by this much (ps) for the hold repair only. The
# cause lies in the ports' budgets and not in the partition's views, so the
# margin stays with the final views.
set bus_input_repair_hold_margin 12

# The top's bus_clk flip-flops that capture a partition's output (the first
# stage of each pull beat return, among others) are repaired with a hold
# uncertainty of 18 ps, the SDC's 8 ps and 10 ps more. The bus_clk endpoints
# lost up to 8.5 ps of hold at FF from this stage to the routed database
# (+14.6 ps after repair, +6.1 ps routed, run clock_stage_balance), where the
# ECO's 10 ps margin then added 11 hold buffers whose route did not close;
# and flat timing reads the weakest such path, a partition's pull data
# register into a top flip-flop, 3.4 ps worse than the top
# alone (run release_clean).
set bus_capture_repair_hold_uncertainty 18

# Long nets are buffered at this length (um). The routed top had three pins
# up to 333 ps of slew on two test nets of about 160 um, a tdo inverter in the
# spine and a scan input's port net, where the estimate read under 300 ps
# (run rf_cluster_outline).
set repair_max_wire_length 120

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set route_iterations 64

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
