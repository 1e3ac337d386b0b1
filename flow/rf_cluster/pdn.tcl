# -----------------------------------------------------------------------------
# pdn.tcl  Cluster top power grid from bumps to partitions
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
set build   $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

proc strap {layer values args} {
  lassign $values width pitch offset
  set spacing [expr {$pitch / 2.0 - $width}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset {*}$args
}

# The M9 straps are the supply pins, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M5 and M6 serve the cells of the spine, strip and margins, since the
# partitions block both layers. Their rails are fed every 1.35 um, because
# the 18 nm rails drop more than the straps above them.
strap M5 $strap_m5
strap M6 $strap_m6

# M7 lands on the partitions' M6 supply pins, M8 and M9 spread the bump current
strap M7 $strap_m7
strap M8 $strap_m8
strap M9 $strap_m9

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays break the cut spacing rule, so the pitch is set
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid top -layers {M7 M8}

# The same for V8, whose default arrays fail the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# -----------------------------------------------------------------------------
# Partition grid
# -----------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells $part_cell -voltage_domains CORE \
  -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]

pdngen

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------

# Share of the layer's tracks that each rail takes: strap widths across the
# core over the core's width (vertical layers) or height (horizontal layers)
set core [[ord::get_db_block] getCoreArea]
set report [open $reports/pdn.txt w]
foreach net {VDD VSS} {
  foreach layer {M7 M8 M9} {
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$vertical} {
          dict set straps [$box xMin] [$box getDX]
        } else {
          dict set straps [$box yMin] [$box getDY]
        }
      }
    }
    set across [expr {$vertical ? [$core dx] : [$core dy]}]
    set share  [expr {100.0 * [tcl::mathop::+ 0 {*}[dict values $straps]] / $across}]
    puts $report [format "%-4s %-3s %3d straps %6.2f %%" $net $layer [dict size $straps] $share]
    if {$layer ne "M7" && $share < $min_share} {
      close $report
      error "pdn: $net takes [format %.2f $share]% of $layer, under $min_share%"
    }
  }
}
close $report

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
