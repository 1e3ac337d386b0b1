# -----------------------------------------------------------------------------
# column_trim.tcl  What-if of the top's column leaf buffers on routed parasitics
# -----------------------------------------------------------------------------

# Reads the top's final netlist and SPEF with the partition's timing view at
# SS, prints the late and early core_clk arrival (ps) and slew at each
# partition's clock pin, then swaps the masters of the column leaf buffers
# and adds a delay stage ahead of one, with the routed wires held. Used by
# run clock_column_trim, whose trims the top's ECO applies:
#
#   env LEVEL_BUILD=/tmp/trim FLOW_HOME=/opt/orfs/flow \
#     PART_LIB=build/rf_part/views/rf_part_SS.lib \
#     TOP_VERILOG=build/rf_cluster/views/rf_cluster.v \
#     TOP_SPEF=build/rf_cluster/views/rf_cluster.spef \
#     sta -no_init -no_splash -exit flow/experiments/column_trim.tcl
#
# A new stage's net has no parasitics here, so its figures lean early by its
# short wire.

source flow/rf_cluster/settings.tcl
source flow/scripts/libraries.tcl
suppress_msg 1212
foreach lib [concat [corner_libs SS {L R SL}] [sram_libs]] {
  read_liberty $lib
}
read_liberty $::env(PART_LIB)
read_verilog $::env(TOP_VERILOG)
link_design rf_cluster
read_spef $::env(TOP_SPEF)
set ::MODE func
set ::clock_tree_built 1
read_sdc constraints/rf_cluster.sdc

# Partitions by column: u_partN and u_partN+4 share column N's leaf buffer
set copies {u_part0 u_part4 u_part1 u_part5 u_part2 u_part6 u_part3 u_part7}

proc show {label} {
  global copies
  set line [format "%-44s" $label]
  foreach copy $copies {
    set pin [get_pins $copy/core_clk]
    append line [format " %5.1f/%5.1f/%4.1f" \
      [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max_rise]]
  }
  puts $line
}

puts [format "%-44s %s" "late/early/slew at SS (ps)" [join [lmap copy $copies {format %17s $copy}] ""]]
show "routed (all BUFx12f)"

foreach column {0 1 2 3} {
  foreach master {BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24} {
    replace_cell core_clk_column${column}_rep_0 ${master}_ASAP7_75t_L
    show "column $column $master"
  }
  replace_cell core_clk_column${column}_rep_0 BUFx12f_ASAP7_75t_L
}

# A delay stage between the half net and column 3's leaf buffer
make_net trim_net
make_instance trim_rep BUFx4_ASAP7_75t_L
disconnect_pin core_clk_half1_1 core_clk_column3_rep_0/A
connect_pin core_clk_half1_1 trim_rep/A
connect_pin trim_net trim_rep/Y
connect_pin trim_net core_clk_column3_rep_0/A
foreach master {BUFx2 BUFx3 BUFx4 BUFx4f} {
  replace_cell trim_rep ${master}_ASAP7_75t_L
  show "column 3 stage $master"
}
replace_cell trim_rep BUFx4_ASAP7_75t_L

# The trims that the top's ECO applies
replace_cell core_clk_column0_rep_0 BUFx24_ASAP7_75t_L
replace_cell core_clk_column2_rep_0 BUFx12_ASAP7_75t_L
show "column 0 BUFx24, 2 BUFx12, 3 stage BUFx4"
