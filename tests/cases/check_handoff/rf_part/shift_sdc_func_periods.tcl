# -----------------------------------------------------------------------------
# shift_sdc_func_periods.tcl  Shift constraints with the functional periods
# -----------------------------------------------------------------------------

# The mode ports are right and the clocks are not, as when the SDC takes
# its mode from ::MODE left at func while the case analysis follows the
# environment.

# Expect: FAIL  shift SDC: core_clk period 1000 ps, expected 10000 ps

set text(sdc,shift) [string map {
  "-period 10000.0000 \[get_ports {core_clk}\]" "-period 1000.0000 \[get_ports {core_clk}\]"
  "-period 10000.0000 \[get_ports {bus_clk}\]"  "-period 1500.0000 \[get_ports {bus_clk}\]"
} $text(sdc,shift)]
