set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

proc vt_name {tag} {
  return [string map {SL SLVT R RVT L LVT} $tag]
}

proc corner_libs {corner tags} {
  global lib_dir
  set files {}
  foreach tag $tags {
    set vt [vt_name $tag]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {tags} {
  global platform_dir
  set files {}
  foreach tag $tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}
