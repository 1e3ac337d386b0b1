# -----------------------------------------------------------------------------
# mbist_sdc_missing.tcl  No partition constraints for memory BIST
# -----------------------------------------------------------------------------

# Expect: FAIL  rf_part_mbist.sdc missing or empty

unset text(sdc,mbist)
