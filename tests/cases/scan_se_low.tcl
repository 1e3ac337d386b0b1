# -----------------------------------------------------------------------------
# scan_se_low.tcl  First flip-flop of chain 0 with SE tied low
# -----------------------------------------------------------------------------

# The chain still traces, so only the shift simulation can find this fault.

# Expect: FLUSH FAIL  chain 0

# The port can reach the chain through its port buffer and hold buffers
set block [ord::get_db_block]
set first ""
set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {$first eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set first [$iterm getInst]
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$first eq ""} {
  error "no flip-flop on scan_in\[0\]"
}

set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_se_tie]
set low  [odb::dbNet_create $block scan_se_low]
[$tie findITerm L] connect $low
[$first findITerm SE] disconnect
[$first findITerm SE] connect $low
puts "SE of [$first getName] tied low"
