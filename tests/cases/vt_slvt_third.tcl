# -----------------------------------------------------------------------------
# vt_slvt_third.tcl  Every third logic cell swapped to SLVT
# -----------------------------------------------------------------------------

# Expect: FAIL  SLVT share

read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set index   0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "Swapped $swapped cells to SLVT"
