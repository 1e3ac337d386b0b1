# -----------------------------------------------------------------------------
# register_names.tcl  Release synthesis with its registers' RTL names
# -----------------------------------------------------------------------------

# The top's synthesis numbers its flip-flops and most nets, so a register
# cannot be found by name in its netlist. This runs the synthesis script as
# it stands and keeps, on the side, what is needed to name each register:
# the design as generic synthesis leaves it, where every flip-flop still
# drives its RTL signal, and the final netlist written once more without
# renaming. Yosys numbers the names in the order in which it created them,
# so nothing may run between the script's own steps: even a JSON dump there
# gave another netlist. The RTLIL dump does not, and the make rule checks
# that the netlist equals one made by the script alone.

set names_dir $::env(NAMES_DIR)
file mkdir $names_dir

rename yosys yosys_step
set generic_saved 0

proc yosys {args} {
  global names_dir generic_saved
  if {!$generic_saved && [lrange $args 0 1] eq {opt -purge}} {
    yosys_step write_rtlil $names_dir/generic.il
    set generic_saved 1
  }
  yosys_step {*}$args
  if {[lindex $args 0] eq "write_verilog"} {
    yosys_step write_verilog -noattr -noexpr -nohex -nodec -norename $names_dir/internal_names.v
    yosys_step write_json $names_dir/netlist.json
  }
}

source flow/rf_cluster/synth.tcl

if {!$generic_saved} {
  error "register_names: the synthesis script ran no 'opt -purge' after generic synthesis"
}

# -----------------------------------------------------------------------------
# Generic design as JSON
# -----------------------------------------------------------------------------

yosys_step design -reset
yosys_step read_rtlil $names_dir/generic.il
yosys_step write_json $names_dir/generic.json
