proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# A layout's own copy of a step, or the one that the layouts share.
proc flow_file {name} {
  set own $::flow_dir/$name
  if {[file exists $own]} { return $own }
  return flow/stages/$name
}
