# -----------------------------------------------------------------------------
# gate_scan_cross.tcl  Core chains of u_part0 and u_part1 fed crosswise
# -----------------------------------------------------------------------------

# Expect: chain 0: starts at port scan_in\[2\]

set block  [ord::get_db_block]
set first  [[$block findInst u_part0] findITerm "scan_in\[0\]"]
set second [[$block findInst u_part1] findITerm "scan_in\[0\]"]

set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swapped scan_in\[0\] of u_part0 and u_part1"
