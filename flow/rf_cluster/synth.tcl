# -----------------------------------------------------------------------------
# synth.tcl  Cluster top synthesis with the partition as black box
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports

set cell_libs [corner_libs $corner $flavours]
set all_libs  [corner_libs $corner {L R SL}]
set map_libs  [lsearch -all -inline -not -glob $cell_libs *_SEQ_*]
set flop_lib  [lsearch -inline -glob $cell_libs *_SEQ_[dict get {L LVT R RVT SL SLVT} [lindex $flavours 0]]_*]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

foreach lib [concat $all_libs [sram_libs]] {
  yosys read_liberty -lib -overwrite $lib
}
# The partition is hardened on its own and placed as a macro. The reader
# flattens what it elaborates, so the partition is read first and emptied.
yosys read_slang -D SYNTHESIS --top $part_cell {*}$part_files
yosys blackbox $part_cell

yosys read_slang -D SYNTHESIS --top $top {*}$rtl_files
yosys hierarchy -check -top $top

# Assertions are for simulation and formal only
yosys chformal -remove

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

yosys synth -top $top -flatten -noabc
yosys opt -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

yosys dfflibmap -liberty $flop_lib {*}$dont_use_args
yosys opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
yosys abc -D $synth_target_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
yosys opt_clean

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$synth_buffer
yosys check -assert

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
yosys tee -o $reports/1_synth_stat.txt stat {*}$stat_args

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
