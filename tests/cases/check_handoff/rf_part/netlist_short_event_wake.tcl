# -----------------------------------------------------------------------------
# netlist_short_event_wake.tcl  Netlist that lost the top bit of event_wake
# -----------------------------------------------------------------------------

# The LEF and Liberty keep the pin, so the netlist is held to the RTL.

# Expect: FAIL  netlist: no port event_wake[7] of the RTL

set text(netlist) [string map {"input \[7:0\] event_wake;" "input \[6:0\] event_wake;"} $text(netlist)]
