# -----------------------------------------------------------------------------
# liberty_without_pin.tcl  Fast Liberty with push0_valid renamed
# -----------------------------------------------------------------------------

# Expect: FAIL  FF Liberty: no pin for port push0_valid

set text(liberty,FF) [string map {{pin("push0_valid")} {pin("push0_valid_unused")}} $text(liberty,FF)]
