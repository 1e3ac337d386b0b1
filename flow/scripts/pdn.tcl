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
# The core's straps stop sram_grid_halo from the macro and not at the cells'
# 2 um halo, so that the rows beside a macro keep a strap of each supply
# within one pitch of their ends.
set halo [lrepeat 4 $sram_grid_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $halo
lassign $sram_strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# SRAM pin vias
# -----------------------------------------------------------------------------

# The deck forbids an M4 width that is an even multiple of the minimum width.
# The generated M4-M5 vias fill the SRAMs' 96 nm M4 supply pins, so their M4
# enclosure is cut to the next odd multiple and sits inside the pin, legal
# with or without the macro's own pin shape.
set m4 [[[ord::get_db] getTech] findLayer M4]
set unit [$m4 getWidth]
foreach via [[block] getVias] {
  if {![$via hasParams] || [[set params [$via getViaParams]] getBottomLayer] ne $m4} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set height [$box getDY]
    }
  }
  if {$height <= $unit || $height % $unit || ($height / $unit) % 2} {
    continue
  }
  set target [expr {$height - $unit}]
  set rows [$params getNumCutRows]
  set cut [$params getYCutSize]
  set spacing [$params getYCutSpacing]
  while {$rows > 1 && $rows * $cut + ($rows - 1) * $spacing > $target} {
    incr rows -1
  }
  $params setNumCutRows $rows
  $params setYBottomEnclosure [expr {($target - $rows * $cut - ($rows - 1) * $spacing) / 2}]
  $via setViaParams $params
  puts "Via [$via getName]: M4 enclosure $height -> $target nm, $rows cut rows"
}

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
