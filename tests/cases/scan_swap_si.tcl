# -----------------------------------------------------------------------------
# scan_swap_si.tcl  Two neighbours on a chain with their SI nets swapped
# -----------------------------------------------------------------------------

# The first flip-flop then shifts its own output and leaves the chain.

# Expect: scan flip-flops on no chain

set first  ""
set second ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first  $inst
      set second [$iterm getInst]
      break
    }
  }
  if {$first ne ""} {
    break
  }
}
if {$first eq ""} {
  error "no two neighbouring scan flip-flops"
}

set first_net  [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Swapped SI of [$first getName] and [$second getName]"
