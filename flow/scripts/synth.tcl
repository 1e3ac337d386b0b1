# -----------------------------------------------------------------------------
# synth.tcl  Synthesis to the kit's cells with Yosys
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]

set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports

set cell_libs [corner_libs $corner $synth_flavours]
set all_libs  [corner_libs $corner {L R SL}]
set map_libs  [lsearch -all -inline -not -glob $cell_libs *_SEQ_*]
set flop_lib  [lsearch -inline -glob $cell_libs *_SEQ_*]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Every flavour is read as black boxes, so that instantiated kit cells (the
# RVT clock gate) resolve. The SRAMs stay black boxes from their Liberty.
foreach lib [concat $all_libs [sram_libs]] {
  yosys read_liberty -lib -overwrite $lib
}

if {![llength $rtl_files]} {
  error "synth: no RTL files"
}
yosys read_slang -D SYNTHESIS --top $top {*}$rtl_files
yosys hierarchy -check -top $top

# Assertions are for simulation and formal runs
yosys chformal -remove

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

yosys synth -top $top -flatten -noabc

# Registers are named after the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}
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
foreach lib [concat [corner_libs $corner $flavours] [sram_libs]] {
  lappend stat_args -liberty $lib
}
yosys tee -o $reports/1_synth_stat.txt stat {*}$stat_args

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
