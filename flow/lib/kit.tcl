# ASAP7 views for the layout stages

proc kit_liberty_files {platform_dir process flavors} {
  set files {}
  foreach flavor $flavors {
    foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${process}_nldm_220123.lib
  }
  return $files
}

proc read_kit_lefs {platform_dir flavors macro_masters} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Standard cells are read ahead of the macros, because the first Liberty file
# sets the units (ps here) and the fakeram views are in ns.
proc read_kit {platform_dir flavors macro_masters corners} {
  read_kit_lefs $platform_dir $flavors $macro_masters

  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach file [kit_liberty_files $platform_dir $process $flavors] {
      read_liberty -corner $corner $file
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
proc set_kit_parasitics {platform_dir} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
