# -----------------------------------------------------------------------------
# netlist_without_top_chains.tcl  Top netlist with the partitions' chains only
# -----------------------------------------------------------------------------

# Expect: FAIL  netlist: no port scan_in[16] of the RTL

set text(netlist) [string map {
  "input \[17:0\] scan_in;"   "input \[15:0\] scan_in;"
  "output \[17:0\] scan_out;" "output \[15:0\] scan_out;"
} $text(netlist)]
