# ----------------------------------------------------------------------
# kit.tcl
# ASAP7 views by corner and threshold voltage
# ----------------------------------------------------------------------

set kit_dir        $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef   $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site       asap7sc7p5t

array set kit_vt_tag    {RVT R   LVT L   SLVT SL}
array set kit_lib_stamp {AO 211120   OA 211120   SIMPLE 211120   INVBUF 220122   SEQ 220123}

proc kit_cell_lefs {vt_list} {
  global kit_dir kit_vt_tag
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_$kit_vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

# Liberty files of one corner (SS, TT or FF). The compressed views are
# expanded once into the level's kit folder, because ABC reads no gzip.
proc kit_liberty {corner vt_list kit_copy {groups {AO OA SIMPLE INVBUF SEQ}}} {
  global kit_dir kit_lib_stamp
  file mkdir $kit_copy
  set libs {}
  foreach vt $vt_list {
    foreach group $groups {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$kit_lib_stamp($group).lib
      set copy $kit_copy/$name
      if {![file exists $copy]} {
        if {[file exists $kit_dir/lib/NLDM/$name]} {
          file copy $kit_dir/lib/NLDM/$name $copy.part
        } else {
          exec gzip -dc $kit_dir/lib/NLDM/$name.gz > $copy.part
        }
        file rename -force $copy.part $copy
      }
      lappend libs $copy
    }
  }
  return $libs
}

proc kit_cell {base vt} {
  global kit_vt_tag
  return ${base}_ASAP7_75t_$kit_vt_tag($vt)
}
