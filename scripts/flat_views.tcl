# -----------------------------------------------------------------------------
# flat_views.tcl  Netlist and estimated SPEF from a placed database
# -----------------------------------------------------------------------------

source flow/rf_cluster/settings.tcl
source flow/scripts/libraries.tcl

set database $::env(DATABASE)
set netlist  $::env(NETLIST)
set spef     $::env(SPEF)

# -----------------------------------------------------------------------------
# Kit and database
# -----------------------------------------------------------------------------

foreach lef [concat [kit_lefs $::env(FLAVOURS)] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs TT $::env(FLAVOURS)] [sram_libs]] {
  read_liberty $lib
}
read_db $database

# A net named like an instance has its SPEF nodes read as pins of that
# instance, so such nets are renamed in these derived views
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and have no Liberty
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist.tmp
file rename -force $netlist.tmp $netlist

# -----------------------------------------------------------------------------
# Estimated parasitics
# -----------------------------------------------------------------------------

# From the global routes where the database has them, else from placement
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(LAYERS)
set source [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
puts "Parasitics estimated with $source"
estimate_parasitics $source -spef_file $spef.tmp
file rename -force $spef.tmp $spef
