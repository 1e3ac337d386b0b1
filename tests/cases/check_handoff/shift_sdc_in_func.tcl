# -----------------------------------------------------------------------------
# shift_sdc_in_func.tcl  Shift constraints written in functional mode
# -----------------------------------------------------------------------------

# Expect: FAIL  shift SDC: test_mode held at 0, expected 1

set text(sdc,shift) $text(sdc,func)
