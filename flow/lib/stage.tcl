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
