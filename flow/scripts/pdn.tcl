# -----------------------------------------------------------------------------
# pdn.tcl  Power grid with M6 supply pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_design $build/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. The SRAM grid replaces
# the core's M5 straps over each macro with denser and wider ones.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $halo
lassign $sram_strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -error_file $reports/3_pdn_vdd.txt
check_power_grid -net VSS -error_file $reports/3_pdn_vss.txt

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

write_db $build/3_pdn.odb.tmp
file rename -force $build/3_pdn.odb.tmp $build/3_pdn.odb
