# -----------------------------------------------------------------------------
# sram_masters_unknown.tcl  SRAM masters named as no macro in the database
# -----------------------------------------------------------------------------

# Expect: no sram sink of core_clk found

set sram_masters {fakeram7_64x64 fakeram7_256x64}
