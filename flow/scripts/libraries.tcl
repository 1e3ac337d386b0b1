# -----------------------------------------------------------------------------
# libraries.tcl  Kit views for one corner and the flavours in use
# -----------------------------------------------------------------------------

# Liberty of the standard cells at one corner. Compressed files are unpacked
# into the level's build folder, because Yosys reads no gzip.
proc corner_libs {corner flavours} {
  global platform_dir
  set lib_dir  $platform_dir/lib/NLDM
  set kit_dir  $::env(LEVEL_BUILD)/kit
  file mkdir $kit_dir
  set libs {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        error "corner_libs: no $group $vt $corner library"
      }

      # The kit ships SIMPLE RVT FF twice, dated 211120 and 250407, with the
      # same content. The earlier release is taken, as for every other group.
      set found [lrange $found 0 0]
      set lib [lindex $found 0]
      if {[file extension $lib] eq ".gz"} {
        set unpacked $kit_dir/[file rootname [file tail $lib]]
        if {![file exists $unpacked]} {
          exec gzip -dc $lib > $unpacked.[pid]
          file rename -force $unpacked.[pid] $unpacked
        }
        set lib $unpacked
      }
      lappend libs $lib
    }
  }
  return $libs
}

# The SRAMs have a typical view only, which serves every corner
proc sram_libs {} {
  global platform_dir sram_masters
  set libs {}
  foreach master $sram_masters {
    lappend libs $platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

proc kit_lefs {flavours} {
  global platform_dir sram_masters
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  return $lefs
}
