# -----------------------------------------------------------------------------
# gate_netlist.tcl  Netlist of a database without physical-only cells
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)

# Taps, fillers and decaps have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "Netlist: $::env(NETLIST) from $::env(DATABASE)"
