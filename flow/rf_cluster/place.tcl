# -----------------------------------------------------------------------------
# place.tcl  Cluster top placement, repair and picture
# -----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/scripts/libraries.tcl

set build   $::env(LEVEL_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

foreach lib [concat [corner_libs $corner $flavours] [list $::env(PART_LIB)]] {
  read_liberty $lib
}
source $platform_dir/liberty_suppressions.tcl
read_db $build/3_pdn.odb
set_dont_use $dont_use

set ::MODE [lindex $timing_modes 0]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$top_signal_layer

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]
stitch_chains $scan_chains $scan_band_width
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# Ports and nets held by case analysis are skipped by buffering and repair,
# so the two mode selects are released here and spread over the die like
# any other input
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
repair_design
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin, of repair buffers too, must sit on a net
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "place: [llength $open] unconnected supply pins, first [lrange $open 0 4]"
}

write_db $build/4_place.odb

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The GUI cannot save images without a display here, so KLayout draws the
# picture from a DEF with the partition's abstract
write_def $build/4_place.def
exec $::env(PYTHON_EXE) flow/scripts/image.py $build/4_place.def $reports/4_place.png \
  {*}[kit_lefs $flavours] $::env(PART_LEF) >@ stdout 2>@ stderr
file delete $build/4_place.def
