# -----------------------------------------------------------------------------
# gate_scan_part_se_low.tcl  Scan enable of u_part2 tied low at the top
# -----------------------------------------------------------------------------

# Chains 4 and 5 still trace, so only the shift simulation can find this
# fault.

# Expect: FLUSH FAIL  chain 4

set block [ord::get_db_block]
set part  [$block findInst u_part2]
if {$part eq "NULL"} {
  error "no instance u_part2"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_se_tie]
set low [odb::dbNet_create $block scan_se_low]
[$tie findITerm L] connect $low
[$part findITerm scan_en] disconnect
[$part findITerm scan_en] connect $low
puts "scan_en of u_part2 tied low"
