# -----------------------------------------------------------------------------
# final.tcl  Fill cells, supplies and the final database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/$final_input.odb

# The ECO and its fix rounds route their nets in a scratch database, so the
# routing checks are made here on whichever database the final stage reads
set_routing_layers \
  -signal $min_signal_layer-$top_signal_layer \
  -clock  $min_clock_layer-$top_signal_layer
if {[check_antennas -report_file $reports/8_final_antennas.txt]} {
  error "antenna violations after the ECO route"
}
if {![design_is_routed]} {
  error "nets left unrouted after the ECO route"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fillers without metal only, because they go in after routing. Taps stay
# where the floorplan put them.
filler_placement $fill_cells
global_connect

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/8_final_check.txt
check_supply_pins

# Every row must be filled from end to end: at each row height, the cells
# cover exactly the rows' width
set row_width {}
foreach row [[block] getRows] {
  dict incr row_width [[$row getBBox] yMin] [[$row getBBox] dx]
}
set cell_width {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] getDX]
  }
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps row heights are not filled from end to end"
}
puts "Fill: every row filled"

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

report_design_area
write_db $build/8_final.odb.tmp
file rename -force $build/8_final.odb.tmp $build/8_final.odb
