# -----------------------------------------------------------------------------
# vt_share.tcl  Share of SLVT among the standard-cell instances
# -----------------------------------------------------------------------------

set database  $::env(DATABASE)
set limit_pct [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 25.0}]

read_db $database
set block [ord::get_db_block]

if {[info exists ::env(VT_OVERRIDE)] && $::env(VT_OVERRIDE) ne ""} {
  puts "Override: $::env(VT_OVERRIDE)"
  source $::env(VT_OVERRIDE)
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Taps, fill and decaps carry no logic and are kept out of the share. They
# are LVT in this flow, so leaving them in would only dilute SLVT.
set physical {TAPCELL* FILLER* DECAP*}

set count    {SL 0 L 0 R 0}
set excluded 0
set macros   0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr unknown $name
    continue
  }
  set is_physical 0
  foreach pattern $physical {
    if {[string match $pattern $name]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    incr excluded
  } else {
    dict incr count $flavour
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
puts "Database: $database"
puts [format "%-28s %8s %8s" "Flavour" "Cells" "Share"]
foreach {flavour label} {SL "SLVT (_SL)" L "LVT (_L)" R "RVT (_R)"} {
  set cells [dict get $count $flavour]
  set share [expr {$total ? 100.0 * $cells / $total : 0.0}]
  puts [format "%-28s %8d %7.2f%%" $label $cells $share]
}
puts [format "%-28s %8d" "Standard cells counted" $total]
puts [format "%-28s %8d" "Taps, fill, decaps excluded" $excluded]
puts [format "%-28s %8d" "Macros excluded" $macros]

set failed 0
if {[dict size $unknown]} {
  dict for {name cells} $unknown {
    puts "FAIL  no threshold flavour in $name ($cells instances)"
  }
  set failed 1
}
if {$total == 0} {
  puts "FAIL  no standard cells counted"
  set failed 1
}

set share [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}]
if {$share > $limit_pct} {
  puts [format "FAIL  SLVT share %.2f%% is above %.2f%%" $share $limit_pct]
  set failed 1
} else {
  puts [format "SLVT share %.2f%% is within %.2f%%" $share $limit_pct]
}

if {$failed} {
  puts "VT share: FAIL"
  exit 1
}
puts "VT share: PASS"
